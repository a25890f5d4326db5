# Release 1.0's outline rule on the derivative's own synthesis: core 160.488 x 200.88 um (743
# four-site steps wide, 93 macro-grid steps tall), die 164.808 x 205.2 um, 1.245 times as tall
# as wide, 59.9% starting utilization (Aricant-FEI 16-rule plan, Outline).
set core_width 160.488
set core_height 200.88

# Every pin keeps release 1.0's edge, layer, shape and order, at a place scaled to the outline;
# each flit bus scales with its lane band (Aricant-FEI 16-rule plan, Pins).
set frozen_pin_def [setting FLOW_PIN_DEF ""]
lappend floorplan_hooks [file join $flow_dir compact pins.tcl]

# Each flit port's register lies within this distance of its pin along the edge, in its port
# band, as in release 1.4; placed after global placement, checked by the floorplan check.
set port_register_reach 5.0
set port_register_trace [file join $flow_dir compact port_trace.tcl]
set port_band_margin 2.0
set port_band_fill 0.75
lappend guide_hooks [file join $flow_dir compact port_bands.tcl]
lappend place_hooks [file join $flow_dir compact port_registers.tcl]

# the chains are stitched again after the port registers take their places
lappend place_hooks [file join $flow_dir r16 scan_restitch.tcl]

# Spare cells of the grade's kinds and density; their flops take an ungated leaf of clk_link,
# and the clusters stay out of the port bands (Aricant-FEI 16-rule plan, Spare cells).
set spare_prefix spare_
set spare_vt R
set spare_kinds {INVx2 INVx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 DFFHQNx1}
set spare_tie TIELOx1
set spare_pitch 16.2
set spare_avoid_regions 1
lappend place_hooks [file join $flow_dir fast spares.tcl] [file join $flow_dir compact spare_clocks.tcl]

# lane stages whose slack the trial gives, for the mask OR's budget (Aricant-FEI 16-rule plan, Trial)
set trial_stages {
  "S2 arrival syndrome"        {u_*s.s2_clean*/D}
  "S2 rule hits"               {u_*s.s2_hit*/D}
  "S1 to S2 rule counters"     {u_*s.g_rule*.u_rule.*count*/D u_*s.g_rule*.u_rule.skip*/D}
  "S2 hit descriptors"         {u_*s.s2_pointers*/D}
  "S3 decode, OR in groups"    {u_*s.u_mask.s3_partial*/D}
  "S4 OR of groups"            {u_*s.u_mask.s4_mask*/D}
  "S5 CRC of the mask"         {u_*s.s5_lm*/D}
}

# placement density, set by the trial placement and global route (Aricant-FEI 16-rule plan, Trial)
set place_density [setting FLOW_PLACE_DENSITY 0.66]
