# 1.5 GHz grade: settings read after the release's (flow/settings.tcl). Only what the grade
# changes stands here, each with its reason.

# Setup repair aims 20 ps beyond the period at every repair step. With the release's 0 ps, the
# grade's routed layout missed by 13.1 ps on the east input ports, where hold padding at FF
# (about 25 ps there) costs four times as much at SS; with 20 ps the repair sized those paths and
# the rest, and the routed layout met with 19.8 ps (Aricant-FEI grade plan, Port paths).
set setup_margin 20

# Spare cells for metal-only fixes (Aricant-FEI grade plan, Spare cells). Each cluster holds a
# tie cell that ties every input of its gates and flop low; the clusters stand on a square grid
# over the core, leaving out points under a macro or its halo. They are placed after global
# placement, so that legalization makes room for them.
set spare_prefix spare_
set spare_vt R
set spare_kinds {INVx2 INVx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 DFFHQNx1}
set spare_tie TIELOx1
set spare_pitch 16.2
lappend place_hooks [file join $flow_dir fast spares.tcl]

# The grade drops into the release 1.0 slots: its pins take release 1.0's shapes, layers and
# order, read from the release 1.0 layout that FLOW_PIN_DEF names, after the release's pin step.
set frozen_pin_def [setting FLOW_PIN_DEF ""]
lappend floorplan_hooks [file join $flow_dir fast frozen_pins.tcl]
