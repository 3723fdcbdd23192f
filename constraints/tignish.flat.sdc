# Read after each mode's own constraints when both levels are timed flat, so
# that the partition's paths are timed too. core_clk, pix_clk and spi_sclk are
# asynchronous, and every crossing between them passes a synchronizer or a word
# held behind one (specification, section Clocks and modes), so each crossing
# keeps only a bound on its delay, as in the partition's own constraints. The
# chip's sign-off times the partition by its Liberty view, in which no crossing
# path exists, so the mode files leave these out.
set async_clocks [get_clocks -quiet {core_clk pix_clk spi_sclk}]
foreach launch $async_clocks {
  foreach capture $async_clocks {
    if {$launch eq $capture} continue
    # crossing bound, see above
    set_max_delay 8.0 -ignore_clock_latency -from $launch -to $capture
    # no hold relation across asynchronous clocks
    set_false_path -hold -from $launch -to $capture
  }
}
