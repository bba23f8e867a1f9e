# SRAM CLOCKS
# Each SRAM is clocked through a clock gate of its own in its wrapper, which
# the chip enable opens (rtl/rbi_sram_256x64.sv). The gate is a sink of the
# register tree like any other clock gate, and placement puts it beside the
# macro's clock pin, so each macro has its own short branch from a register
# leaf and no macro tree of its own.

# The platform estimates clock wires at the signal average. The tree is
# routed on M5 and above, so it is estimated with M5.
set_wire_rc -clock -layer M5

# CLOCK GATES
# Synthesis maps every clock gate to ICGx1 in RVT, a weak stage at the root
# of each gated branch, and the tree builder pads the free branches to match.
# Sized up to ICGx4 in LVT before the tree, the gates took the median clock
# arrival at the registers from 604 to 537 ps in a trial.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates_sized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  $inst swapMaster $gate_master
  incr gates_sized
}
puts "Clock gates sized to ICGx4: $gates_sized"

# Scan ports that stitching joined to a flop directly (flow/scan_port_buffers.tcl).
source [file join [file dirname [file normalize [info script]]] scan_port_buffers.tcl]
