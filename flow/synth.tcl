# Yosys synthesis of a2a_seq onto ASAP7 cells
yosys -import

set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)

# kit cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# generic synthesis, flat. Arrays become flops before the generic passes, which would merge some of
# their words into wider ones, and state machines keep their encoding. Either change gave flops names that
# the RTL uses for other bits, or none, and the netlist could not be compared with the RTL register by
# register.
yosys proc
setattr -mod -unset keep_hierarchy
yosys flatten -noscopeinfo
memory_collect
memory_map
synth -top $top -noabc -nofsm
opt_clean -purge
renames -wire

# Adders go to ABC unless ADDER_MAP names the kit's full-adder map.
if {$::env(ADDER_MAP) ne ""} {
    extract_fa
    techmap -map $::env(ADDER_MAP)
    techmap
    opt -fast -purge
}

# Every group of flops that shares an enable gets one ICG in place of its
# enable multiplexers, which roughly halves the queue and buffer logic. SE is
# tied here and put on scan_en by the scan stage.
if {$::env(CLOCK_GATE) ne ""} {
    clockgate -pos {*}$::env(CLOCK_GATE) -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN)
}

set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# flops onto DFFHQN, which has a scan twin
dfflibmap -liberty $::env(SYNTH_SEQ_LIB) {*}$dont_use
opt

setundef -zero

set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
    lappend liberty_args -liberty $lib
}
set constraints [file join $out_dir abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD)"
close $handle
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use -constr $constraints -D $::env(ABC_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(MIN_BUFFER)

tee -o [file join $out_dir check.rpt] check
tee -o [file join $out_dir stat.rpt] stat {*}$liberty_args -liberty [lindex $::env(MACRO_LIBS) 0]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir $top.v]
