# The slot: die 143.856 x 179.28 um, core 139.536 x 174.96 um, on release 1.0's grid (646
# four-site steps wide, 81 macro-grid steps tall), 1.246 times as tall as wide.
set core_width 139.536
set core_height 174.96

# The slot replaces the 60% starting utilization: the synthesized netlist and the macros over
# this core (Aricant-FEI compact plan, Utilization and density).
set target_utilization [setting FLOW_TARGET_UTILIZATION 0.67]

# Every pin keeps release 1.0's edge, layer, shape and order, at a place scaled to the slot; the
# flit buses scale with their lane band (Aricant-FEI compact plan, Pins).
set frozen_pin_def [setting FLOW_PIN_DEF ""]
lappend floorplan_hooks [file join $flow_dir compact pins.tcl]

# Each flit port's register lies within this distance of its pin along the edge, in its port band
# (Aricant-FEI compact plan, Pins); placed after global placement, checked by the floorplan check.
set port_register_reach 5.0
set port_register_trace [file join $flow_dir compact port_trace.tcl]
set port_band_margin 2.0
set port_band_fill 0.75
lappend guide_hooks [file join $flow_dir compact port_bands.tcl]
lappend place_hooks [file join $flow_dir compact port_registers.tcl]

# Spare cells of the grade's kinds and density; their flops take an ungated leaf of clk_link
# (Aricant-FEI compact plan, Spare cells).
set spare_prefix spare_
set spare_vt R
set spare_kinds {INVx2 INVx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 DFFHQNx1}
set spare_tie TIELOx1
set spare_pitch 16.2
# the clusters stay out of the port bands, which are fenced for their registers
set spare_avoid_regions 1
# the port bands are 11 um wide, so a cluster that a band displaces may move two thirds of a pitch
set spare_reach 10.8
lappend place_hooks [file join $flow_dir fast spares.tcl] [file join $flow_dir compact spare_clocks.tcl]

# placement density, set by the trial placement and global route (Aricant-FEI compact plan,
# Utilization and density)
set place_density [setting FLOW_PLACE_DENSITY 0.78]
