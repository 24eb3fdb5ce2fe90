# Generic gate netlist for delay simulations

yosys -import

set top $::env(GENERIC_TOP)
set netlist $::env(GENERIC_NETLIST)
set sources [split [string trim $::env(GENERIC_SOURCES)]]

# Declare the kit cells and banks that the RTL instantiates
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty -lib $cells/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -lib $srams/${macro}_typ_1p20V_25C.lib
}

# Read the RTL without its assertions
read_slang --ignore-assertions --top $top {*}$sources
hierarchy -top $top

# Build one-bit gates and flip-flops
# Synchronous clears become gates, so that every flip-flop keeps only its
# clock, data, enable and asynchronous clear or set.
synth -flatten -noabc -top $top
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 \
  -cell {$_DFFE_PN0P_} 01 -cell {$_DFFE_PN1P_} 01
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
opt_clean -purge

# Write it with one instance a cell
tee -o [file rootname $netlist].stat stat
write_verilog -noattr -noexpr $netlist
puts "generic netlist: $top from [llength $sources] sources, written to $netlist"
