include = ["signoff/npu_top.limits.toml", "signoff/npu_top.bumps.toml"]
design = "designs/npu_top.json"

# The top is read flat with its eight tiles, about 330,000 cells, so every tool gets four times its time.
patience = 4

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "npu_tile"
lef = "build/npu_tile/abstract/npu_tile.lef"
gds = "build/npu_tile/final/npu_tile.gds"
lib = { slow = "build/npu_tile/abstract/npu_tile_slow.lib", typical = "build/npu_tile/abstract/npu_tile_typical.lib", fast = "build/npu_tile/abstract/npu_tile_fast.lib" }

# Each tile draws the power of its own sign-off run (power_mw of npu_tile in runs/signoff.csv, from
# the tile's run at 358e1fd), so that the top's power and IR drop count the tiles without a tile run
# in the same build folder.
[power]
macro_mw.npu_tile = 62.31

[files]
synth = "build/npu_top/1_synth.v"
odb = "build/npu_top/final/npu_top.odb"
gds = "build/npu_top/final/npu_top.gds"

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched through the tiles after placement, replacing the RTL's tied scan outputs; the tiles' scan_in pins, tied low in the RTL, are driven by the top's chains after placement and are read inside each tile only by SI pins, which scan_en at 0 deselects, so they are held at the RTL's 0 for the comparison"

[[mode]]
name = "func"
sdc = ["constraints/npu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npu_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/npu_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/npu_top/mbist.sdc"]

# scan_in carries data only in shift, but its first flops' SI pins are timed in every mode, so func
# and mbist keep the tester's budget on it (20% of the core period, as in shift and capture), which
# the specification's port budgets leave open in those modes.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_pct = [0.0, 20.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while their launching clock is low, where a chain passes between clk and reg_clk, from the top to a tile, from tile to tile and from tile 7 to the scan_out port"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[49]", "m_axis_tdata[50]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]", "m_axis_tdata[64]", "m_axis_tdata[65]", "m_axis_tdata[66]", "m_axis_tdata[67]", "m_axis_tdata[68]", "m_axis_tdata[69]", "m_axis_tdata[70]", "m_axis_tdata[71]", "m_axis_tdata[72]", "m_axis_tdata[73]", "m_axis_tdata[74]", "m_axis_tdata[75]", "m_axis_tdata[76]", "m_axis_tdata[77]", "m_axis_tdata[78]", "m_axis_tdata[79]", "m_axis_tdata[80]", "m_axis_tdata[81]", "m_axis_tdata[82]", "m_axis_tdata[83]", "m_axis_tdata[84]", "m_axis_tdata[85]", "m_axis_tdata[86]", "m_axis_tdata[87]", "m_axis_tdata[88]", "m_axis_tdata[89]", "m_axis_tdata[90]", "m_axis_tdata[91]", "m_axis_tdata[92]", "m_axis_tdata[93]", "m_axis_tdata[94]", "m_axis_tdata[95]", "m_axis_tdata[96]", "m_axis_tdata[97]", "m_axis_tdata[98]", "m_axis_tdata[99]", "m_axis_tdata[100]", "m_axis_tdata[101]", "m_axis_tdata[102]", "m_axis_tdata[103]", "m_axis_tdata[104]", "m_axis_tdata[105]", "m_axis_tdata[106]", "m_axis_tdata[107]", "m_axis_tdata[108]", "m_axis_tdata[109]", "m_axis_tdata[110]", "m_axis_tdata[111]", "m_axis_tdata[112]", "m_axis_tdata[113]", "m_axis_tdata[114]", "m_axis_tdata[115]", "m_axis_tdata[116]", "m_axis_tdata[117]", "m_axis_tdata[118]", "m_axis_tdata[119]", "m_axis_tdata[120]", "m_axis_tdata[121]", "m_axis_tdata[122]", "m_axis_tdata[123]", "m_axis_tdata[124]", "m_axis_tdata[125]", "m_axis_tdata[126]", "m_axis_tdata[127]"]
reason = "bits 127 to 49 of every output beat are 0 in both beat formats of the interface specification (result and end-of-group beats)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register accesses are word-aligned, so reg_addr[1:0] is ignored, and the only writable register (CONFIG) holds 5 bits, so reg_wdata[31:5] is never stored"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ack_toggle_reg", "request_toggle_reg", "mbist_done_reg", "mbist_refused_reg", "mbist_running_reg", "start_request_reg"]
reason = "register-port request and acknowledge toggles, MBIST status levels into tck, and the TAP's MBIST start (one tck period long) into clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_write_reg", "request_word[*]_reg", "request_data[*]_reg"]
to = ["u_registers.command_write_reg", "u_registers.command_word[*]_reg", "u_registers.command_data[*]_reg"]
reason = "the register-port command is held in reg_clk from before its request toggle until the acknowledge, and clk takes it only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["read_data[*]_reg"]
to = ["reg_rdata[*]_reg"]
reason = "read data is held in clk from before the acknowledge toggle until the next request, and reg_clk takes it only on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchronizer in each domain it resets"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_in_reg.stage2_reg", "u_reg_reset.stage2_reg"]
reason = "each domain's synchronized reset is passed to the other domain's reset synchronizer, so that both halves of the register port are held in reset while either reset is active"

[[crossing]]
scheme = "static"
from = ["gen_row[*].u_status.fail[*]_reg"]
to = ["u_tap.data_next[*]_reg", "u_tap.data_shift[*]_reg"]
reason = "the MBIST fail flags change only while a run is in progress and are read through MBIST_RESULT after the TAP has seen the synchronized done flag, as the test protocol requires"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["start_request_reg", "tdo_reg", "u_tap.instruction[*]_reg", "u_tap.state[*]_reg"]
reason = "trst_n resets the TAP state machine and instruction register asynchronously so that the TAP resets with tck stopped; IEEE 1149.1 keeps tck still while trst_n is released"

[[crossing]]
scheme = "other"
from = ["scan_lockup_0_1"]
to = ["u_tile0.scan_in"]
reason = "a scan path from the lockup latch after chain 0's reg_clk flops into tile 0; it carries data only in shift mode, where the latch holds each bit for the low half of the shift clock"
