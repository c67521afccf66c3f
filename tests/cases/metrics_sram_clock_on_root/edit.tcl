# The first SRAM's clock pin is moved off its leaf of the register tree onto the clock port's own net,
# as a tree built without the SRAMs would leave it. Its latency falls far below the registers', so the
# clock check must fail on skew.
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $root
    puts "clock: [$inst getName]/clk moved onto [$root getName]"
    break
  }
}
