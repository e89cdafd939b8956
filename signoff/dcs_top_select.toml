# ============================================================================
# dcs_top_select.toml
# Sign-off configuration of the core clock select ECO
# ============================================================================

include = "signoff/dcs_top.limits.toml"
design  = "build/select_eco/design.json"

[vars]
select = "build/select_eco"

[files]
synth = "$select/1_synth.v"
odb   = "$select/final.odb"
gds   = "$select/final.gds"

# ----------------------------------------------------------------------------
# Frozen from release 1.2
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  # The root NAND replaces the AO222 of the same name, whose site the new NOR
  # takes, and is legalized in the row above
  "u_clock_control.u_core_mux.u_out",
  # The PLL clock gates are resized to ICGx4DC, which does not fit their old
  # places, and are legalized in the nearest free ones
  "u_clock_control.u_gate_a.u_icg",
  "u_clock_control.u_gate_b.u_icg",
]
reason = "the ECO edits the routed database of the base design: ports, pins and outline stay, the new select cells are added beside the root, and no cell of the base design moves but the root and the two resized PLL clock gates"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func_hi"
sdc  = ["constraints/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc  = ["constraints/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan and structure
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after synthesis and the chains are stitched in the layout; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["u_scan_lockup"]
reason = "DLLx1 lockup latch on chain 0 where it passes from the reg_clk flops to the core_clk flops"

[[allow]]
what   = "constant_output"
names  = [
  "evt_data[61]", "evt_data[62]", "evt_data[63]",
  "evt_data[125]", "evt_data[126]", "evt_data[127]",
  "evt_data[189]", "evt_data[190]", "evt_data[191]",
  "evt_data[253]", "evt_data[254]", "evt_data[255]",
  "evt_data[317]", "evt_data[318]", "evt_data[319]",
  "evt_data[381]", "evt_data[382]", "evt_data[383]",
  "evt_data[445]", "evt_data[446]", "evt_data[447]",
  "evt_data[509]", "evt_data[510]", "evt_data[511]",
]
reason = "bits 63:61 of each channel's event word are zero by specification"

# ----------------------------------------------------------------------------
# Crossings: PLL select
# ----------------------------------------------------------------------------

# rate_sel and the other side's token toggle each enter a PLL domain through
# a plain two-flop synchronizer. A side opens its gate only while it holds the
# token and passes it only with its gate enable low, so the two gates are
# never open together, however rate_sel moves.
[[crossing]]
scheme   = "synchroniser"
from     = ["rate_sel"]
to       = ["u_clock_control.u_select_sync_a.stage_q[0]", "u_clock_control.u_select_sync_b.stage_q[0]"]
reason   = "asynchronous rate select into the two-flop select synchronizer of each PLL"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_control.pass_a", "u_clock_control.pass_b"]
to       = ["u_clock_control.u_pass_sync_b.stage_q[0]", "u_clock_control.u_pass_sync_a.stage_q[0]"]
reason   = "token toggle of each PLL side into the other side's two-flop synchronizer"

# ----------------------------------------------------------------------------
# Crossings: resets
# ----------------------------------------------------------------------------

# In scan_mode the synchronizers are bypassed and the reset ports drive the
# domains directly, so the reset scheme holds in the functional modes alone.
# scan_shift has no entry, because it only shifts the chains through scan
# flops and the tool does not search it for crossings.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
to     = ["u_clock_control.u_rst_core.stage_q[0]", "u_clock_control.u_rst_reg.stage_q[0]"]
modes  = ["func_hi", "func_lo"]
reason = "each asynchronous reset port enters its domain through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_control.u_rst_core.stage_q[1]"]
to     = ["u_host_port.u_core_rst_sync.stage_q[0]"]
reason = "synchronized core reset seen by the host port through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_control.u_rst_reg.stage_q[1]"]
to     = ["u_host_access.u_reg_rst_sync.stage_q[0]"]
reason = "synchronized reg reset seen by host access through its own two-flop synchronizer"

# ----------------------------------------------------------------------------
# Crossings: register port handshake
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_port.req_lvl"]
to     = ["u_host_access.u_req_sync.stage_q[0]"]
reason = "request level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_access.ack_lvl"]
to     = ["u_host_port.u_ack_sync.stage_q[0]"]
reason = "acknowledge level of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_host_port.req_we", "u_host_port.req_addr", "u_host_port.req_wdata"]
reason = "request payload held while req_lvl is high and captured when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_host_access.ack_rdata"]
reason = "read data held while ack_lvl is high and captured when the synchronized acknowledge is seen"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# One bump per rail every 50 um in each direction, the VSS lattice offset by
# half a pitch in x and y and the pattern centred on the core. Each bump feeds
# its rail at the M9 and M8 strap crossings under its 16 um pad. The points
# are printed by scripts/bump_sources.tcl from the layout, and must be printed
# again whenever the outline or the grid moves.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 9.452, 6.360], ["M9", 9.452, 11.760], ["M9", 9.452, 17.160], ["M9", 20.252, 6.360], ["M9", 20.252, 11.760], ["M9", 20.252, 17.160],  # bump 13 10
  ["M9", 9.452, 54.960], ["M9", 9.452, 60.360], ["M9", 9.452, 65.760], ["M9", 20.252, 54.960], ["M9", 20.252, 60.360], ["M9", 20.252, 65.760],  # bump 13 60
  ["M9", 9.452, 103.560], ["M9", 9.452, 108.960], ["M9", 9.452, 114.360], ["M9", 20.252, 103.560], ["M9", 20.252, 108.960], ["M9", 20.252, 114.360],  # bump 13 110
  ["M9", 9.452, 152.160], ["M9", 9.452, 157.560], ["M9", 9.452, 162.960], ["M9", 20.252, 152.160], ["M9", 20.252, 157.560], ["M9", 20.252, 162.960],  # bump 13 160
  ["M9", 63.452, 6.360], ["M9", 63.452, 11.760], ["M9", 63.452, 17.160],  # bump 63 10
  ["M9", 63.452, 54.960], ["M9", 63.452, 60.360], ["M9", 63.452, 65.760],  # bump 63 60
  ["M9", 63.452, 103.560], ["M9", 63.452, 108.960], ["M9", 63.452, 114.360],  # bump 63 110
  ["M9", 63.452, 152.160], ["M9", 63.452, 157.560], ["M9", 63.452, 162.960],  # bump 63 160
  ["M9", 106.652, 6.360], ["M9", 106.652, 11.760], ["M9", 106.652, 17.160], ["M9", 117.452, 6.360], ["M9", 117.452, 11.760], ["M9", 117.452, 17.160],  # bump 113 10
  ["M9", 106.652, 54.960], ["M9", 106.652, 60.360], ["M9", 106.652, 65.760], ["M9", 117.452, 54.960], ["M9", 117.452, 60.360], ["M9", 117.452, 65.760],  # bump 113 60
  ["M9", 106.652, 103.560], ["M9", 106.652, 108.960], ["M9", 106.652, 114.360], ["M9", 117.452, 103.560], ["M9", 117.452, 108.960], ["M9", 117.452, 114.360],  # bump 113 110
  ["M9", 106.652, 152.160], ["M9", 106.652, 157.560], ["M9", 106.652, 162.960], ["M9", 117.452, 152.160], ["M9", 117.452, 157.560], ["M9", 117.452, 162.960],  # bump 113 160
]
sources.VSS = [
  ["M9", 36.452, 30.660], ["M9", 36.452, 36.060], ["M9", 36.452, 41.460],  # bump 38 35
  ["M9", 36.452, 79.260], ["M9", 36.452, 84.660], ["M9", 36.452, 90.060],  # bump 38 85
  ["M9", 36.452, 127.860], ["M9", 36.452, 133.260], ["M9", 36.452, 138.660],  # bump 38 135
  ["M9", 36.452, 181.860], ["M9", 36.452, 187.260],  # bump 38 185
  ["M9", 90.452, 30.660], ["M9", 90.452, 36.060], ["M9", 90.452, 41.460],  # bump 88 35
  ["M9", 90.452, 79.260], ["M9", 90.452, 84.660], ["M9", 90.452, 90.060],  # bump 88 85
  ["M9", 90.452, 127.860], ["M9", 90.452, 133.260], ["M9", 90.452, 138.660],  # bump 88 135
  ["M9", 90.452, 181.860], ["M9", 90.452, 187.260],  # bump 88 185
  ["M9", 133.652, 30.660], ["M9", 133.652, 36.060], ["M9", 133.652, 41.460], ["M9", 144.452, 30.660], ["M9", 144.452, 36.060], ["M9", 144.452, 41.460],  # bump 138 35
  ["M9", 133.652, 79.260], ["M9", 133.652, 84.660], ["M9", 133.652, 90.060], ["M9", 144.452, 79.260], ["M9", 144.452, 84.660], ["M9", 144.452, 90.060],  # bump 138 85
  ["M9", 133.652, 127.860], ["M9", 133.652, 133.260], ["M9", 133.652, 138.660], ["M9", 144.452, 127.860], ["M9", 144.452, 133.260], ["M9", 144.452, 138.660],  # bump 138 135
  ["M9", 133.652, 181.860], ["M9", 133.652, 187.260], ["M9", 144.452, 181.860], ["M9", 144.452, 187.260],  # bump 138 185
]
