# Top fill and the final database, DEF and netlist

source $::env(TOP_KIT)
read_db $::env(TOP_BUILD)/8_eco3.odb
set block [ord::get_db_block]

# Fillers carry only the M1 rails, so they go in after routing. No decap
# cells, whose M1 and M2 could break spacing to routed wires. Each gap takes
# the filler of its neighbours' threshold voltage, since the implant layers
# must not break.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement

write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $::env(TOP_BUILD)/final.v
