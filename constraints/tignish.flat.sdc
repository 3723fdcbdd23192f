# crossings of core_clk, pix_clk and spi_sclk, read after each mode's constraints when both levels are
# timed flat. Every crossing passes a synchronizer or a word held behind one (specification, section
# Clocks and modes), so it keeps only a bound on its delay, as in the partition's own constraints. The
# mode files leave these out because the chip's sign-off times the partition by its Liberty view,
# which has no crossing path.
set async_clocks [get_clocks -quiet {core_clk pix_clk spi_sclk}]
foreach launch $async_clocks {
  foreach capture $async_clocks {
    if {$launch eq $capture} continue
    # crossing bound, see above
    set_max_delay 7.0 -ignore_clock_latency -from $launch -to $capture
    # no hold relation across asynchronous clocks
    set_false_path -hold -from $launch -to $capture
  }
}
