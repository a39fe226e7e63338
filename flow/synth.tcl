# -----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of gurla_rfi to sky130hd
# -----------------------------------------------------------------------------

yosys -import

set top        $::env(DESIGN)
set cell_lib   $::env(LIB_SLOW)
set out_dir    $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)

set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

# Cells and SRAMs are black boxes, so the wrappers' macro instances are kept.
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$::env(SRAM_LIBS)

read_slang --top $top --ignore-assertions --keep-hierarchy {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# The units stay separate modules until mapping is done, so that every cell
# carries its unit's instance path. Placement regions and congestion reports
# go by those names. Everything below a unit is flattened into it.
foreach unit $::env(SYNTH_UNITS) {
  select -assert-mod-count 1 "*\\$$top.$unit"
  setattr -mod -set keep_hierarchy 1 "*\\$$top.$unit"
}

# -----------------------------------------------------------------------------
# Coarse synthesis
# -----------------------------------------------------------------------------

# The steps of synth's coarse script, except that memories are neither
# widened nor given registered reads, and register arrays become flip-flops
# here, one element each. Widening packs several elements into one word, and
# a register taken into a table read loses its name, so the netlist's
# registers would no longer pair with the RTL's.
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
booth
alumacc
share
opt
memory -nomap -nowiden -nordff
opt_clean
memory_map

# -----------------------------------------------------------------------------
# Fine synthesis
# -----------------------------------------------------------------------------

# Carry chains as Kogge-Stone prefix trees, and no full-adder cells, which
# take about 1.2 ns each at the slow corner.
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Counted in single bits here. Enables shared by fewer registers stay as
# feedback muxes. The gates' test enables are joined once the units are
# flattened into the top.
setattr -set rtl_gate 1 t:sky130_fd_sc_hd__sdlclkp_2
clockgate -pos sky130_fd_sc_hd__sdlclkp_2 GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_BITS)

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

# Register cells take the name of the register they hold.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constr [file join $out_dir abc.constr]
set handle [open $constr w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $handle "set_load 0.015"
close $handle

abc -script $::env(ABC_SCRIPT) -liberty $cell_lib {*}$dont_use -constr $constr -D $::env(SYNTH_PERIOD_PS)

setundef -zero
splitnets
opt_clean -purge

# -----------------------------------------------------------------------------
# Flatten
# -----------------------------------------------------------------------------

# ABC leaves private names, which the flattened netlist would lose. Public
# names in each unit become its instance path once flattened.
yosys rename -enumerate -pattern _%_ t:sky130_fd_sc_hd__*
setattr -mod -unset keep_hierarchy
flatten
hierarchy -top $top
opt_clean -purge

# clockgate leaves the test enable open. Scan shift must open every gate, so
# each new gate gets scan_en like the gates in the RTL.
set inferred [tee -q -s result.string select -list t:sky130_fd_sc_hd__sdlclkp_2 a:rtl_gate %d]
set inferred [split [string trim $inferred] "\n"]
foreach gate $inferred {
  connect -port [lindex [split $gate "/"] end] SCE scan_en
}
puts "inferred clock gates: [llength $inferred]"
setattr -unset rtl_gate

# One tie cell for each tied pin, so that each is placed beside its load. A
# single tie cell for the design drove 160 pins across the die, and the SRAM
# mask and data pins among them missed their slew limit.
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# -----------------------------------------------------------------------------
# Check and write
# -----------------------------------------------------------------------------

tee -o [file join $report_dir synth_check.txt] check
set stat_libs [list -liberty $cell_lib]
foreach lib $::env(SRAM_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -o [file join $report_dir synth_stat.txt] stat {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir synth.v]
