# Cell count by unit

yosys -import

set project_dir [file normalize [file join [file dirname [info script]] ..]]
if {$argc > 0} {
  set output_dir [file normalize [lindex $argv 0]]
} else {
  set output_dir $project_dir/build/unit_count
}
file mkdir $output_dir
puts "unit_count: writing to $output_dir"

foreach name {FLOW_HOME NUM_HYP DONT_USE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "unit_count: $name is not set (make unit-count sets it)"
  }
}
set flow_home $::env(FLOW_HOME)
set platform_dir $flow_home/platforms/asap7

# Read the SS libraries of the flow's three flavors, in the flow's order, and the SRAM view
set lib_dir $platform_dir/lib/NLDM
set libs {}
foreach flavor {RVT LVT SLVT} {
  lappend libs \
    $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
}
lappend libs $lib_dir/fakeram7_256x256.lib
set lib_args {}
foreach lib $libs {
  if {![file exists $lib]} {
    error "unit_count: no library $lib"
  }
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# Take the RTL list from the design description
set description [open $project_dir/design.json]
set design [read $description]
close $description
if {![regexp {"files":\s*\[([^\]]*)\]} $design -> quoted]} {
  error "unit_count: no file list in design.json"
}
set sources {}
foreach {-> source} [regexp -all -inline {"([^"]+)"} $quoted] {
  lappend sources $project_dir/$source
}

# Elaborate with the flow's front end and parameters, keeping every module
puts "unit_count: reading [llength $sources] files at NUM_HYP $::env(NUM_HYP)"
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top tamworth_rms \
  -G NUM_HYP=$::env(NUM_HYP) --blackboxed-module fakeram7_256x256 {*}$sources
setattr -unset init
hierarchy -check -top tamworth_rms
opt_clean -purge

# Run the flow's coarse and fine synthesis without flattening
set synth_args [list -noabc -extra-map $flow_home/platforms/common/lcu_kogge_stone.v]
synth -top tamworth_rms -run :fine {*}$synth_args
synth -top tamworth_rms -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Map latches and flops
techmap -map $platform_dir/yoSys/cells_latch_L.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# Map the logic with the flow's script, driver, load and clock period
set constraints [open $output_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
puts "unit_count: mapping every module"
abc -script $flow_home/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $output_dir/abc.constr -D 1000
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Write the statistics of every module
tee -q -o $output_dir/unit_stat.txt stat {*}$lib_args -top tamworth_rms
tee -q -o $output_dir/unit_stat.json stat -json {*}$lib_args -top tamworth_rms

# Group the modules by unit
# The front end gives every instance a module of its own (rms_homog$tamworth_rms.g_hyp[0].u_homog),
# so each module counts once. An SRAM wrapper's clock gate counts with the wrapper.
package require json
set report [open $output_dir/unit_stat.json]
set text [read $report]
close $report

# Skip the library reader's notes that the tee writes ahead of the JSON
set stat [json::json2dict [string range $text [string first "\n\{" $text] end]]

set units {}
dict for {name module} [dict get $stat modules] {
  set name [string trimleft $name \\]
  set instances 1
  if {$name eq "tamworth_rms"} {
    set unit tamworth_rms
  } elseif {![regexp {^(\w+)\$tamworth_rms\.(.+)$} $name -> unit path]} {
    error "unit_count: module $name is not an instance of tamworth_rms"
  } elseif {[regexp {^(g_hyp\[\d+\])\.u_(recon_\w+|homog)$} $path -> hypothesis]} {
    append unit " $hypothesis"
  } elseif {[regexp {\.u_sram\.} $path]} {
    set unit rms_sram
    set instances 0
  }

  # Take the area of the module's own kit cells and macros, not of its submodules
  set cells 0
  set flops 0
  set area 0.0
  dict for {type count} [dict get $module num_cells_by_type] {
    if {![rtlil::has_attr -mod $type liberty_cell]} {
      continue
    }
    incr cells $count
    if {[string match DFF* $type]} {
      incr flops $count
    }
    set area [expr {$area + $count * [rtlil::get_attr -mod -string $type area]}]
  }

  if {![dict exists $units $unit]} {
    dict set units $unit {instances 0 cells 0 flops 0 area 0.0}
  }
  dict update units $unit entry {
    dict incr entry instances $instances
    dict incr entry cells $cells
    dict incr entry flops $flops
    dict set entry area [expr {[dict get $entry area] + $area}]
  }
}

# Order the units along the data flow
set order {rms_input rms_halo rms_sequencer rms_line_store rms_window}
for {set hypothesis 0} {$hypothesis < $::env(NUM_HYP)} {incr hypothesis} {
  lappend order "rms_recon g_hyp\[$hypothesis\]" "rms_homog g_hyp\[$hypothesis\]"
}
lappend order rms_select rms_ring rms_config rms_sync rms_reset_sync rms_clock_gate rms_sram tamworth_rms
foreach unit [lsort [dict keys $units]] {
  if {$unit ni $order} {
    lappend order $unit
  }
}

# Write the table and check its sum against the hierarchy's own total
set table [open $output_dir/unit_count.txt w]
set line [format "%-24s %9s %7s %7s %10s" unit instances cells flops area_um2]
puts $table $line
puts $line
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit $order {
  if {![dict exists $units $unit]} {
    error "unit_count: no module of $unit"
  }
  set entry [dict get $units $unit]
  set line [format "%-24s %9d %7d %7d %10.1f" $unit {*}[dict values $entry]]
  incr total_cells [dict get $entry cells]
  incr total_flops [dict get $entry flops]
  set total_area [expr {$total_area + [dict get $entry area]}]
  puts $table $line
  puts $line
}
set line [format "%-24s %9s %7d %7d %10.1f" total "" $total_cells $total_flops $total_area]
puts $table $line
puts $line
close $table

set design_cells [dict get $stat design num_cells]
set design_area [dict get $stat design area]
if {$total_cells != $design_cells || abs($total_area - $design_area) > 0.01} {
  error "unit_count: the units hold $total_cells cells and $total_area um2, the hierarchy $design_cells and $design_area"
}
puts "unit_count: $total_cells cells, [format %.1f $total_area] um2 with the SRAMs, in $output_dir/unit_count.txt"
