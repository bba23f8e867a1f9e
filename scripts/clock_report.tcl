# CLOCK ARRIVALS AFTER THE TREE
# Run by make through the flow's own environment on the database named by
# CLOCK_REPORT_ODB. For each clock it gives the insertion delay and skew at
# the slow corner over all registers and over the port registers, those
# whose data pin is reached from a site_, pos_ or apb_ port or whose output
# reaches one through buffers and inverters only. Sign-off's figures count one level's
# registers only, so both sets are given here.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_ODB)
read_sdc $::env(RBI_CONSTRAINTS)/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5 ;# as the tree was built (flow/cts_pre.tcl)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(SDFH|DFFH|DLL)} [$master getName]]}]
}

# Follows buffers and inverters from a net towards its loads or its driver.
proc port_registers {} {
  global block
  set found {}
  foreach term [$block getBTerms] {
    if {![regexp {^(site_|pos_|apb_)} [$term getName]] || [$term getName] in {apb_clk apb_rst_n}} continue
    set nets [list [$term getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] in {D QN Q}} { lappend found $inst }
          } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach other [$inst getITerms] {
              if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

proc summary {label insts clock} {
  set values {}
  foreach inst $insts {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} continue
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock] < 0} continue
    set rise [get_property $pin arrival_max_rise]
    if {$rise eq "" || $rise eq "INF"} continue
    lappend values $rise
  }
  if {![llength $values]} {
    puts [format "%-8s %-16s no register" $clock $label]
    return 0
  }
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  puts [format "%-8s %-16s %6d registers, insertion %6.1f to %6.1f ps, mean %6.1f ps, skew %6.1f ps" \
    $clock $label [llength $values] [expr {$low}] [expr {$high}] [expr {$sum / [llength $values]}] [expr {$high - $low}]]
  return 1
}

set registers [lmap inst [$block getInsts] { expr {[is_register $inst] ? $inst : [continue]} }]
set ports [port_registers]
set complete 1
foreach clock {clk apb_clk} {
  set complete [expr {$complete & [summary "all registers" $registers $clock]}]
  set complete [expr {$complete & [summary "port registers" $ports $clock]}]
}
if {!$complete} {
  puts "Clock report: a clock reaches no register"
  exit 1
}
puts "Clock report: done"
