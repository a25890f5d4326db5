# Setup repair aims 20 ps beyond the period at every repair step, since 266 endpoints lay within
# 40 ps of a routed worst of +6 ps with the release's 0 ps (Aricant-FEI grade plan, Causes and fixes).
set setup_margin 20

# The port register bands are made deeper than the release's, so that the input and hold buffers
# of the flit ports find sites beside their registers. At the release's density a hold buffer that
# routing repair added to an east input landed 37 um away in the full band, and the path missed
# by 13.1 ps (Aricant-FEI grade plan, Port paths).
set port_register_density 0.4

# Spare cells for metal-only fixes (Aricant-FEI grade plan, Spare cells). Each cluster holds a
# tie cell that ties every input of its gates and flop low. The clusters stand on a square grid
# over the core, and a point under a macro or its halo moves to the nearest clear place. They are
# placed after global placement, so that legalization makes room for them.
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
