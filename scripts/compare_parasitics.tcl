# SETTINGS
set stage $::env(RBI_STAGE)
set corner $::env(RBI_CORNER)
set results $::env(RBI_RESULTS)
set signoff $::env(RBI_SIGNOFF)
set out $::env(RBI_OUT)
set platform $::env(RBI_PLATFORM)
file mkdir $out

# LIBERTY
# The same views as the flow's corner, with the SRAMs' single view in both.
set library $platform/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty $library/asap7sc7p5t_$name
    }
}
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeram7_128x64.lib

# LAYOUT AND CONSTRAINTS
# The SDC sets port loads, and a load set after the SPEF is timed wrongly, so
# parasitics come last.
if {$stage eq "grt"} {
    read_db $results/5_1_grt.odb
} else {
    read_db $results/6_final.odb
}
set ::clock_tree_built 1
set ::env(RBI_CONSTRAINTS) [file dirname $::env(RBI_SDC)]
source $::env(RBI_SDC)
set_propagated_clock [all_clocks]

if {$stage eq "grt"} {
    source $platform/setRC.tcl
    estimate_parasitics -global_routing -spef_file $out/estimate.spef
} else {
    read_spef $::env(RBI_SPEF)
}
sta::set_cmd_units -time ps -capacitance fF -resistance kohm

# SUMMARY
set summary [open $out/summary.txt w]
puts $summary "stage $stage corner $corner"
# The timer's own figures are in seconds.
puts $summary "setup_wns_ps [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $summary "hold_wns_ps [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts $summary "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $summary "hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]"
report_check_types -max_slew -max_capacitance -violators -max_count 100000 > $out/violators.rpt

# PIN RECORDS
proc find_pin_named {name} {
    set pin ""
    catch { set pin [sta::find_pin $name] }
    if {$pin eq "NULL"} { return "" }
    return $pin
}

proc net_caps {net} {
    sta::redirect_string_begin
    catch { report_net -digits 4 [get_full_name $net] }
    set text [sta::redirect_string_end]
    set caps {}
    foreach label {Pin Wire Total} {
        set value NA
        regexp "$label capacitance: (\[-0-9.e+\]+)" $text -> value
        lappend caps $value
    }
    return $caps
}

proc pin_record {name} {
    set pin [find_pin_named $name]
    if {$pin eq ""} { return [list $name missing] }
    set net [get_nets -of_objects [get_pins [get_full_name $pin]]]
    if {$net eq ""} { return [list $name unconnected] }
    set driver NA
    set driver_slew NA
    foreach other [get_pins -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
            set driver [get_full_name $other]
            set driver_slew [format %.2f [get_property $other slew_max]]
        }
    }
    return [list $name [get_full_name $net] [format %.2f [get_property $pin slew_max]] $driver $driver_slew \
                {*}[net_caps $net] [format %.2f [get_property $pin slack_max]] [format %.2f [get_property $pin slack_min]]]
}

# SIGN-OFF'S SLEW PINS
set slew_pins {}
set report [open $signoff/timing/func/SS/max_slew.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] && $pin ni $slew_pins} { lappend slew_pins $pin }
}
close $report

set table [open $out/slew_pins.tsv w]
puts $table "pin\tnet\tslew\tdriver\tdriver_slew\tpin_cap\twire_cap\ttotal_cap\tsetup_slack\thold_slack"
foreach pin $slew_pins { puts $table [join [pin_record $pin] \t] }
close $table

# SIGN-OFF'S WORST ENDPOINTS
proc worst_ends {file side count} {
    set ends {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} { lappend ends [list [lindex $fields 4] [lindex $fields 5] [lindex $fields 6]] }
    }
    close $stream
    return [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
}

set table [open $out/endpoints.tsv w]
puts $table "side\tendpoint\tstartpoint\tsignoff_slack\tslack"
foreach {side file} [list max $signoff/timing/func/SS/sta.tsv min $signoff/timing/func/FF/sta.tsv] {
    foreach end [worst_ends $file $side 200] {
        lassign $end signoff_slack endpoint startpoint
        set pin [find_pin_named $endpoint]
        set slack NA
        if {$pin ne ""} { set slack [format %.2f [get_property $pin slack_$side]] }
        puts $table "$side\t$endpoint\t$startpoint\t[format %.2f [expr {$signoff_slack * 1000}]]\t$slack"
    }
}
close $table

# PATHS
set setup_end {g_reduce[1].u_lane/lever[1][16]$_DFF_P_/D}
set hold_end {u_store_mom/u_bank_hi/u_macro/ce_in}
report_checks -path_delay max -to [get_pins [find_pin_named $setup_end]] -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 2 > $out/setup_path.rpt
report_checks -path_delay min -to [get_pins [find_pin_named $hold_end]] -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 2 > $out/hold_path.rpt

# PATH NETS
# Net by net along the worst setup path, so that the two stages compare stage by stage.
set table [open $out/path_nets.tsv w]
puts $table "pin\tnet\tslew\tdriver\tdriver_slew\tpin_cap\twire_cap\ttotal_cap\tsetup_slack\thold_slack"
foreach path_end [find_timing_paths -path_delay max -to [get_pins [find_pin_named $setup_end]]] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "input"} continue
        puts $table [join [pin_record [get_full_name $pin]] \t]
    }
}
close $table

# GLOBAL ROUTE LENGTHS
if {$stage eq "grt" && $corner eq "slow"} {
    set names {}
    foreach net [get_nets *] { lappend names [get_full_name $net] }
    report_wire_length -net $names -global_route -verbose -file $out/wire_length.csv
}
close $summary
puts "compare_parasitics done"
