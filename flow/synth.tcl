# Synthesis of the RTE
package require json

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set out $::env(STAGE_DIR)
set libs $::env(KIT_LIB_DIR)

# Read the kit as black boxes
set lvt_libs [lsort [glob $libs/asap7sc7p5t_*_LVT_SS_*.lib]]
set ram_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
foreach lib [concat $lvt_libs [list $ram_lib]] {
    yosys read_liberty -lib -overwrite $lib
}

# Read the RTL
# The assertions look into other modules and are for simulation only.
yosys read_slang {*}[dict get $design files] --top $top --ignore-assertions
yosys hierarchy -check -top $top

# Map the register arrays to flops one word each, before synthesis can merge words
# Synthesis widens an array whose words are all written in one process into fewer, wider
# words (the tracker's 12 x 12 slot age bits became 3 x 48), and the flops then take
# names that no longer follow the RTL's words.
yosys proc
yosys memory_collect
yosys memory_map

# Keep the kit's clock gates and the macros
yosys select -set kept t:ICG* t:fakeram_256x128
yosys setattr -set keep 1 @kept

# Elaborate and optimise flat, without adder cells
yosys synth -top $top -flatten -noabc -run begin:fine

# Build adders and comparators as Kogge-Stone trees
# The default carry chain is a ripple of MAJ cells, about 900 ps for the 24-bit PSN arithmetic at SS.
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys opt -full
yosys synth -top $top -noabc -run fine:check

# Name registers after their outputs
yosys splitnets
yosys rename -wire t:*DFF*

# Map registers to flops that have a scan twin
set seq_lib [lsearch -inline $lvt_libs *SEQ*]
set no_twin {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L}
set dont_use {}
foreach cell [concat $no_twin {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*}] {
    lappend dont_use -dont_use $cell
}
yosys dfflibmap -liberty $seq_lib {*}$dont_use
yosys opt

# Map logic for 1 ns at SS
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $lvt_libs { lappend liberty_args -liberty $lib }
# Ask ABC for 700 ps, which leaves about 300 ps of the period for wires, clock-to-output and setup.
# ABC relaxes every path up to its target, so the full period would spend the margin that placement needs.
set abc_target [expr {int(0.7 * $::env(CLOCK_PERIOD_PS))}]
yosys abc -D $abc_target -constr $constraints {*}$liberty_args {*}$dont_use
yosys opt_clean -purge

# Tie constants
yosys setundef -zero
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys opt_clean -purge
yosys check -assert

# Write the netlist and its statistics
yosys write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
yosys tee -o $out/area.rpt stat {*}$liberty_args -liberty $ram_lib
