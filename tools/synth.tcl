# ===========================================================================
# synth.tcl : gatesyn synthesis of one Coney-SCE level
# ===========================================================================

# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------

set options [dict create threads 4 lanes "" blackbox "" extra_lib "" vts {RVT LVT SLVT}]
set sources {}
foreach word $argv {
    if {[llength $sources] == 0 && [regexp {^(\w+)=(.*)$} $word -> key value]} {
        dict set options $key $value
    } else {
        lappend sources $word
    }
}
foreach key {top out sdc} {
    if {![dict exists $options $key]} { error "synth.tcl: $key=... is missing" }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

set_thread_count [dict get $options threads]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Slow corner only. The first file sets the units (ps, fF), so the macros,
# whose views are in ns and pF, come last.
set kit [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libraries {}
foreach vt [dict get $options vts] {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libraries [lindex [glob [file join $kit asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
    }
    lappend libraries [lindex [glob [file join $kit asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]] 0]
}
foreach macro {fakeram7_2048x39 fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
    lappend libraries [file join $kit $macro.lib]
}
foreach library $libraries {
    read_liberty $library
}
if {[dict get $options extra_lib] ne ""} {
    read_liberty [dict get $options extra_lib]
}

# Scan flops are swapped in after the floorplan. DFFHQx4 has no scan twin.
# The weak xp cells are barred as the kit's layout set-up bars them.
set_dont_use {SDF* DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

set read_options [list -top $top]
if {[dict get $options lanes] ne ""} {
    lappend read_options -parameter LANES=[dict get $options lanes]
}
if {[dict get $options blackbox] ne ""} {
    lappend read_options -blackbox [dict get $options blackbox]
}
read_rtl {*}$read_options {*}$sources

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Registers keep the names, count and polarity of the RTL, so that the
# equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# Instantiated clock gates stay, also those that are always enabled.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ---------------------------------------------------------------------------
# Constraints and synthesis
# ---------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Port budgets count from the mean clock arrival at the registers, as the
# sign-off timer measures them, so the clocks are ideal here. An estimated
# tree would add its depth to every input and take it from every output.
set_clock_latency 0 [all_clocks]

# Paths between registers get 5% over the sign-off derate, for what
# placement and the clock tree will take. It costs under 1% of area.
set_layout_estimate -figures {derate 0.05}

synthesize -stages [file join $out stages]

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_netlist [file join $out $top.v]
set listing [open [file join $out libraries.txt] w]
puts $listing [join $libraries \n]
close $listing
report_results > [file join $out $top.results.txt]
report_cell_usage > [file join $out $top.usage.txt]
report_estimate -path_count 4 > [file join $out $top.estimate.txt]
report_checks -path_count 20 -digits 1 > [file join $out $top.paths.txt]

# Worst setup slack at register inputs by unit, ideal clocks
set units [dict create]
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack > 1e29} continue
    set name [get_full_name $pin]
    set unit [expr {[string first . $name] < 0 ? "(top)" : [regsub {\[\d+\]$} [lindex [split $name .] 0] ""]}]
    if {![dict exists $units $unit]} { dict set units $unit [list $slack $name 0 0] }
    lassign [dict get $units $unit] worst worst_pin failing total
    if {$slack < $worst} { lassign [list $slack $name] worst worst_pin }
    dict set units $unit [list $worst $worst_pin [expr {$failing + ($slack < 0)}] [incr total]]
}
set report [open [file join $out $top.units.txt] w]
puts $report "# $top worst setup slack by unit from tools/synth.tcl (ideal clocks, wires by fan-out)"
puts $report [format "%-14s %9s %8s %9s  %s" unit slack_ps failing endpoints worst_endpoint]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] worst worst_pin failing total
    puts $report [format "%-14s %9.1f %8d %9d  %s" $unit $worst $failing $total $worst_pin]
}
close $report

# Cell count by kind and threshold voltage
set counts [dict create cells 0 registers 0 latches 0 clock_gates 0 buf_inv 0 RVT 0 LVT 0 SLVT 0 macros 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
    }
    switch -glob -- $master {
        DFF* - SDF*   { dict incr counts registers }
        DHL* - DLL*   { dict incr counts latches }
        ICG*          { dict incr counts clock_gates }
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { dict incr counts buf_inv }
}

set report [open [file join $out $top.cells.txt] w]
puts $report "# $top cell count from tools/synth.tcl"
puts $report [format "%-12s %8s %7s" kind cells share]
foreach key {cells registers latches clock_gates buf_inv RVT LVT SLVT} {
    set share [expr {[dict get $counts cells] ? 100.0 * [dict get $counts $key] / [dict get $counts cells] : 0.0}]
    puts $report [format "%-12s %8d %6.1f%%" $key [dict get $counts $key] $share]
}
puts $report [format "%-12s %8d" macros [dict get $counts macros]]
close $report
