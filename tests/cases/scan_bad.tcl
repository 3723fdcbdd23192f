# The first scan flop's input is moved onto the second one's net: the chain that fed the first flop
# then stops short of its scan output, and the flops behind it fall out of every chain.
set block [ord::get_db_block]
set first ""
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {$first eq ""} {
        set first $inst
        continue
    }
    set net [[$inst findITerm SCD] getNet]
    [$first findITerm SCD] disconnect
    [$first findITerm SCD] connect $net
    break
}
