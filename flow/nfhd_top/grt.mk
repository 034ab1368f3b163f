# ==============================================================================
# grt.mk - nfhd_top settings of the global-routing stage
# ==============================================================================

# Kept apart from backend.mk, which every stage from scan stitching on reads,
# so that a change here runs global routing and the stages after it again.

# Setup margin in ps of the repair on global-route parasitics (grt_stage.tcl)
export GRT_SETUP_MARGIN       = 15
export STAGE_WRAPPER_global_route = flow/nfhd_top/grt_stage.tcl
# Route after repair (grt_stage.tcl): incremental or full, and the overflow
# iterations of a full one. With resistance-aware routes the incremental route
# of the nets that repair and legalization changed keeps repair's figures
# (run TR17: setup -26.9 ps, hold -12.9 ps), where routing every net again
# gives repair's nets longer routes (TR16: -110.6 ps, an output net of 124 um
# HPWL from 136 to 347 um of guides).
export GRT_REROUTE            = incremental
export GRT_REROUTE_ITERATIONS = 30
# Every route of the stage assigns layers by resistance as well as by
# congestion (grt_stage.tcl; scratch run TR15a: setup -91.6 ps and hold
# -15.4 ps on the route after repair, against -179.9 ps and -58.5 ps)
export GRT_RESISTANCE_AWARE   = 1
# Ports whose fences keep part of their layers free in the global route
# (grt_stage.tcl), the fence's width from its SRAM's pin edge, and the layers.
# None: on tree TC22 (strip of 120.96 um) the first route with ports 1 and 2
# listed was still removing overflow at its 13th extra iteration after
# 15 minutes, and without them it ended after two (runs TR19 and TR19b).
export GRT_FENCES             =
export GRT_FENCE_WIDTH        = 26.5
export GRT_FENCE_INSET        = 4.5
export GRT_FENCE_LAYERS       = M2 M3 M4 M5
export GRT_FENCE_ADJUSTMENT   = 0.4
# Rule of the SRAM pin nets in global routing: default, or tree (the tree's
# double spacing), and the longest such net in um
export GRT_SRAM_RULE          = default
export GRT_SRAM_RULE_LENGTH   = 10
# Second repair after the full route after repair (grt_stage.tcl), with or
# without its hold repair, the route after it (incremental or full), with
# buffering or by sizing alone (TR14e: -129.3 ps, hold -152.4 ps), with the
# unchanged cells held in its legalization (TR14f: -142.6 ps), and hold
# repair that may break setup on other paths of a driver. Scratch runs TR14b
# to TR14f (runs/ninth_pass.rst): the second repair met setup on the route
# after repair (+7.3 ps), the route after its legalization read -149.7 ps
# again, and its hold repair did not end.
export GRT_SECOND_REPAIR      = 0
export GRT_SECOND_HOLD        = 1
export GRT_SECOND_REROUTE     = incremental
export GRT_SECOND_BUFFERING   = 1
export GRT_SECOND_LOCK        = 0
export GRT_HOLD_ALLOW_SETUP   = 0
