# Synthesis with yosys: hierarchical mapping for speed, flat netlist out
yosys -import
package require json
source $::env(SETUP)

set design_spec [json::json2dict [read [open $design_json]]]
set top [dict get $design_spec top]
set out_dir $build_dir
file mkdir $out_dir/lib $out_dir/reports

# Liberty at SS and primary Vt only, unpacked for ABC
set synth_libs {}
foreach lib [corner_libs SS [lindex $vt_list 0]] {
  set plain $out_dir/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} { set plain $out_dir/lib/[file tail $lib] }
  if {![file exists $plain]} {
    if {[file extension $lib] eq ".gz"} { exec zcat $lib > $plain } else { file copy $lib $plain }
  }
  lappend synth_libs $plain
}
set seq_lib [lindex $synth_libs end]

foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list --top $top]
if {[dict exists $design_spec inc]} {
  foreach dir [dict get $design_spec inc] { lappend slang_args -I $dir }
}
if {[dict exists $design_spec defines] && [dict get $design_spec defines] ne "null"} {
  foreach {name value} [dict get $design_spec defines] { lappend slang_args -D $name=$value }
}
read_slang --keep-hierarchy {*}$slang_args {*}[dict get $design_spec files]
hierarchy -check -top $top

# Assertions and prints stay in simulation
chformal -remove
delete t:\$print

# Instantiated cells stay as written
setattr -set keep 1 t:ICG* t:fakeram*

# Coarse and fine passes, hierarchy kept so each unit is mapped on its own
synth -top $top -run :fine
synth -top $top -run fine:check -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Flops keep their register names
splitnets
yosys rename -wire t:\$_*DFF*

set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# Delay-driven mapping against the SS Liberty
set constraint_file $out_dir/lib/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set liberty_args {}
foreach lib $synth_libs { lappend liberty_args -liberty $lib }
set abc_script [join [list strash "&get -n" "&fraig -x" &put scorr dc2 strash "dch -f" \
  "map -D $clock_period_ps -B 0.9" topo "stime -c" "buffer -c" "upsize -c -D $clock_period_ps" \
  "dnsize -c -D $clock_period_ps" "stime -p"] ";"]
abc -D $clock_period_ps -script +[string map {" " ,} $abc_script] \
  {*}$liberty_args {*}$dont_use_args -constr $constraint_file
setundef -zero
opt_clean -purge

# Cell count by unit, before flattening
tee -o $out_dir/reports/synth_units.txt stat -top $top {*}$liberty_args -liberty [lindex $macro_libs 0]

flatten
opt_clean -purge
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
splitnets
opt_clean -purge
check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
