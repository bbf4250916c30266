# ============================================================================
# config_tree.mk : settings of the clock tree, routing and ECO stages
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each clock port drives one buffer at its pin. The OCC gate and OR are
# SLVT, like the tree.
export CLOCK_PORT_BUFFER      = BUFx12_ASAP7_75t_SL
export OCC_GATE_CELL          = ICGx2_ASAP7_75t_SL
export OCC_OR_CELL            = OR2x6_ASAP7_75t_SL

# Leaf cells drive up to 24 registers within 30 um (half perimeter). A
# functional clock gate is cloned once per leaf of its registers.
export CLOCK_LEAF_SIZE        = 24
export CLOCK_LEAF_DIAMETER    = 30
export CLOCK_LEAF_BUFFER      = BUFx12_ASAP7_75t_SL
export CLOCK_GATE_CELL        = ICGx4_ASAP7_75t_SL
export CLOCK_SRAM_BUFFER      = BUFx12_ASAP7_75t_SL
export CLOCK_PLACEHOLDER      = DFFHQNx1_ASAP7_75t_L

# core_clk's registers wrap round the macro block, so the tree builder's
# upper levels stood at the block's edges and drove wires of 80 to 180 um
# across it, which came out up to 380 ps late once routed (run r3). The
# registers are split into regions, each fed by a repeater chain through
# the logic, and the builder builds one tree per region. Regions that
# lead the latest get delay buffers at their inputs.
export CLOCK_CORE_REGIONS     = 12
export CLOCK_TRUNK_BUFFER     = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP       = 90
export CLOCK_TRUNK_DELAY      = 15

# The tree above the leaf cells.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUF           = BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 30

# SRAM clock pins lead the domain's mean register arrival by about this
# much (ps), against the SRAM inputs' 50 ps hold.
export CLOCK_SRAM_EARLY       = 40
export CLOCK_SRAM_LIFT_REACH  = 20

# Hold repair after the tree may add buffers up to this share of cells.
export CTS_HOLD_BUFFER_PCT    = 30

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Options of every global route, in the global route and ECO stages. The
# resistance-aware layer assignment puts long nets on the upper layers:
# on the tree of run c17 the first route read -16.4 ps with it (run r14)
# and -70.4 ps without (r13). Taking the 10% most critical nets first
# changed nothing beside it, and alone read -98.4 ps (trials of r14).
export GLOBAL_ROUTE_OPTIONS   = -resistance_aware

# Repair on the routed parasitics, with hold margin for extraction.
export ROUTED_SETUP_MARGIN    = 0
export ROUTED_SETUP_PASSES    = 2
export ROUTED_HOLD_MARGIN     = 10
export ROUTED_HOLD_BUFFER_PCT = 30

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# The ECO rounds' settings stand apart, so that changing them leaves the
# stamps of the stages before them as they are.
include $(PROJECT_DIR)/flow/config_eco.mk
