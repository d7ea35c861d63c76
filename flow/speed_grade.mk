# Settings of the 1 GHz speed grade, read after flow/config.mk

DESIGN_JSON = speed_grade/design.json
FUNC_SDC = constraints/func_1ghz.sdc
SIGNOFF_CONFIG = signoff/frangipani_pmu_1ghz.toml
FLOW_SETTINGS = flow/config.mk flow/speed_grade.mk

# Floorplan
# The core of release 1.0, so that the die, the pins and the SRAM columns stay where they are
export CORE_WIDTH = 317.952
export CORE_HEIGHT = 127.44

# Power grid
# M8 straps on rails of their own net, one every two rows, for the drop at 1 GHz power
export PDN_M8_OFFSET = 0.27
export PDN_M8_WIDTH = 0.2
export PDN_M8_PITCH = 0.54
# Straps added after routing on the same rails and width, where pdngen dropped the pieces
# that crossed an SRAM tier, and over the SRAMs on every second M4 pin of their net
export GRID_REPAIR_WIDTH = 0.2
export GRID_REPAIR_PITCH_ROWS = 2
export GRID_REPAIR_SRAM_PIN_STEP = 2
# The straps of the two nets stand 0.07 um apart here, so that is the clearance across a strap.
export GRID_REPAIR_CLEARANCE = 0.07

# Clock tree
# SRAM clocks within 25 ps of the flops' mean arrival (flow/sram_clocks.tcl)
export SRAM_CLOCK_WINDOW = 25

# Timing repair
# The bank SRAMs' write-data hold is met on the multiplexer's short legs (flow/sram_hold.tcl).
export SRAM_HOLD_REGISTERS = pending_data drain_valid sweep_active
export SRAM_HOLD_CELLS = HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
export SRAM_HOLD_EXTRA = 10
export SRAM_HOLD_ROUNDS = 4

# The event arbiter's cone, held for the critical-first ECO on the spares
# The registers that the patch ends on (the bank FIFOs' state, pointer, ev_data, ev_valid and
# event_credit), which are also the base fanout of the nets it taps, get a setup uncertainty
# in the flow's constraints only (flow/layout_sdc.tcl) of the SDC's 35 ps plus the patch's
# shortfall in the spare trial on a placed copy of this base, so that repair leaves that much
# slack on them. Sign-off times them with the true constraints.
export CONE_REGISTERS = u_event_queue.ev_data* u_event_queue.ev_valid* u_event_queue.pointer* \
    u_event_queue.event_credit* u_event_queue.g_fifo*.count* u_event_queue.g_fifo*.read_pointer* \
    u_event_queue.g_fifo*.write_pointer*
export CONE_SETUP_UNCERTAINTY = 135
# The FIFO state that the critical test reads (read pointer, count and the critical bit of
# both slots of every bank) is gathered near the arbiter after global placement
# (flow/cone_gather.tcl), because a bank whose FIFO was placed far off set the patch's worst
# path on the spares.
export CONE_GATHER = u_event_queue.g_fifo*.read_pointer* u_event_queue.g_fifo*.count* \
    u_event_queue.g_fifo*.g_slot*.stored*12*
export CONE_GATHER_ANCHOR = u_event_queue.pointer*
export CONE_GATHER_RADIUS = 10

# Checks
# The pins of release 1.0, which the speed grade keeps
RELEASE_PINS = speed_grade/release-1.0.pins

# Spare cells for a metal-only ECO (flow/spare_cells.tcl), placed after global placement
# Small clusters over the strip and the channels hold the common gate functions, buffers of
# three strengths, hold delay cells and one scan flop. The arbiter's cluster holds 16 scan
# flops and, for each gate function, at least twice the count of the critical-first patch
# synthesized with the spares' functions alone against this base's arrivals (the spare
# trial) on the cluster before it, all in SLVT, because the patch runs in series with the
# base's winner logic. The patch that sends a critical event ahead of its bank's normal
# events ran short of AND4, AO22, NAND2, NOR2, OA21, OR2 and inverters on the cluster sized
# for the released one, and took them from the strip 80 to 97 um away. Queue clusters among
# the event FIFOs hold the gates that each bank's part of the patch needs next to its FIFO,
# in SLVT too.
export SPARE_CELLS = 1
export SPARE_PITCH_X = 36
export SPARE_PITCH_Y = 18
export SPARE_CHANNEL_MIN = 8
export SPARE_MIN_LOGIC = 150
export SPARE_CLUSTER_WIDTH = 6
export SPARE_ARBITER_WIDTH = 14
export SPARE_ARBITER_ANCHOR = u_event_queue.pointer*
export SPARE_ARBITER_CLEAR = 18
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_TIE_FANOUT = 32
export SPARE_CLUSTER_VT = R
export SPARE_CLUSTER = INVx1:2 NAND2x1:1 NOR2x1:1 AND2x2:1 OR2x2:1 AO21x1:1 OA21x2:1 AO32x1:1 AO222x2:1 \
    BUFx2:1 BUFx4:1 BUFx6f:1 HB1xp67:1 HB3xp67:1 SDFHx1:1
export SPARE_ARBITER_VT = SL
export SPARE_ARBITER = INVx1:208 AND2x2:28 AND3x1:36 AND4x1:54 AND5x1:4 AO21x1:24 AO21x2:32 AO22x1:86 \
    AO221x1:14 AO222x2:30 AO32x1:72 AO33x2:6 AO332x1:6 OA33x2:2 NAND2x1:20 NOR2x1:42 OA211x2:16 OA21x2:42 OA331x1:12 \
    OAI21x1:8 OR2x2:46 OR3x1:14 OR4x1:10 OR5x1:6 BUFx2:4 BUFx4:4 BUFx6f:2 HB1xp67_R:4 HB2xp67_R:4 HB3xp67_R:4 SDFHx1:16
export SPARE_QUEUE_ANCHOR = u_event_queue.g_fifo*
export SPARE_QUEUE_PITCH = 12
export SPARE_QUEUE_MIN = 40
export SPARE_QUEUE_VT = SL
export SPARE_QUEUE = INVx1:2 AO221x1:2 AO32x1:4 AO21x1:1 AND2x2:1
