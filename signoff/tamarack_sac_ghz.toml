# Tamarack-SAC release 2.0: the 1 GHz grade, a new implementation of release 1.5's function from
# synthesis to GDS, with release 1.5's outline and pins, its spare set before detailed routing and the
# timing ECO on its routed database. The same constraint files serve both grades: each mode sets the
# core period that constraints/func.sdc reads (Tamarack-SAC design plan, section Speed grades).
include = "signoff/tamarack_sac.limits.toml"
design = "build/ghz/design.json"
patience = 4

[vars]
variant = "ghz-eco"
# The routed variant that the timing ECO starts from
routed = "ghz"

# equiv compares the layout with release 2.0's own synthesis of the patched RTL.
[files]
synth = "build/flow/results/asap7/tamarack_sac/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/tamarack_sac/$variant/6_final.odb"
gds = "build/flow/results/asap7/tamarack_sac/$variant/6_final.gds"

# The timing ECO swaps cells to their twins of another threshold flavour, which share the outline
# and pins: no cell moves and no wire changes.
[frozen]
start = "build/flow/results/asap7/tamarack_sac/$routed/6_final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# Kit macros with our own behavioural models, since the kit ships stubs or models with other ports.
# Their Liberty views lose the power groups (scripts/macro_liberty.py), because the macros have no
# characterized power and the specification's figure is added for each.
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]
lib = "build/macro_liberty/fakeram7_64x256.lib"

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]
lib = "build/macro_liberty/fakeram7_128x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
lib = "build/macro_liberty/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
lib = "build/macro_liberty/fakeregfile_64x64.lib"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after floorplan and global placement"

# Inputs that the protocol defines but the block has no use for
[[allow]]
what = "unread_input"
names = ["axi_rdata[228]", "axi_rdata[229]", "axi_rdata[230]", "axi_rdata[231]", "axi_rdata[233]", "axi_rdata[234]",
         "axi_rdata[235]", "axi_rdata[236]", "axi_rdata[237]", "axi_rdata[238]", "axi_rdata[239]", "axi_rdata[240]",
         "axi_rdata[241]", "axi_rdata[242]", "axi_rdata[243]", "axi_rdata[244]", "axi_rdata[245]", "axi_rdata[246]",
         "axi_rdata[247]", "axi_rdata[248]", "axi_rdata[249]", "axi_rdata[250]", "axi_rdata[251]", "axi_rdata[252]",
         "axi_rdata[253]", "axi_rdata[254]", "axi_rdata[255]"]
reason = "reserved bytes of the SA record (policy bits 7:4, byte 29 bits 7:1, bytes 30 and 31)"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rlast", "axi_rresp[0]", "axi_bresp[0]", "ahb_htrans[0]"]
reason = "write-backs use one ID, every read is one beat, OKAY and EXOKAY are both success, and only NONSEQ and SEQ against IDLE and BUSY matter to the slave"

# AXI fields that the interface fixes (Tamarack-SAC interface specification, AXI4 master)
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_arlen*", "axi_arsize*", "axi_arburst*", "axi_arlock",
         "axi_awlen*", "axi_awsize*", "axi_awburst*", "axi_awlock", "axi_awid*", "axi_wlast", "axi_wstrb*"]
reason = "SA records are 32-byte aligned and moved in single 32-byte INCR beats, every write-back uses AWID 0, and a write-back writes only the sequence number in bytes 16 to 23"

[[allow]]
what = "constant_output"
names = ["axi_wdata[0]", "axi_wdata[1]", "axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]",
         "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]",
         "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]",
         "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
         "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]",
         "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
         "axi_wdata[32]", "axi_wdata[33]", "axi_wdata[34]", "axi_wdata[35]", "axi_wdata[36]",
         "axi_wdata[37]", "axi_wdata[38]", "axi_wdata[39]", "axi_wdata[40]", "axi_wdata[41]",
         "axi_wdata[42]", "axi_wdata[43]", "axi_wdata[44]", "axi_wdata[45]", "axi_wdata[46]",
         "axi_wdata[47]", "axi_wdata[48]", "axi_wdata[49]", "axi_wdata[50]", "axi_wdata[51]",
         "axi_wdata[52]", "axi_wdata[53]", "axi_wdata[54]", "axi_wdata[55]", "axi_wdata[56]",
         "axi_wdata[57]", "axi_wdata[58]", "axi_wdata[59]", "axi_wdata[60]", "axi_wdata[61]",
         "axi_wdata[62]", "axi_wdata[63]", "axi_wdata[64]", "axi_wdata[65]", "axi_wdata[66]",
         "axi_wdata[67]", "axi_wdata[68]", "axi_wdata[69]", "axi_wdata[70]", "axi_wdata[71]",
         "axi_wdata[72]", "axi_wdata[73]", "axi_wdata[74]", "axi_wdata[75]", "axi_wdata[76]",
         "axi_wdata[77]", "axi_wdata[78]", "axi_wdata[79]", "axi_wdata[80]", "axi_wdata[81]",
         "axi_wdata[82]", "axi_wdata[83]", "axi_wdata[84]", "axi_wdata[85]", "axi_wdata[86]",
         "axi_wdata[87]", "axi_wdata[88]", "axi_wdata[89]", "axi_wdata[90]", "axi_wdata[91]",
         "axi_wdata[92]", "axi_wdata[93]", "axi_wdata[94]", "axi_wdata[95]", "axi_wdata[96]",
         "axi_wdata[97]", "axi_wdata[98]", "axi_wdata[99]", "axi_wdata[100]", "axi_wdata[101]",
         "axi_wdata[102]", "axi_wdata[103]", "axi_wdata[104]", "axi_wdata[105]", "axi_wdata[106]",
         "axi_wdata[107]", "axi_wdata[108]", "axi_wdata[109]", "axi_wdata[110]", "axi_wdata[111]",
         "axi_wdata[112]", "axi_wdata[113]", "axi_wdata[114]", "axi_wdata[115]", "axi_wdata[116]",
         "axi_wdata[117]", "axi_wdata[118]", "axi_wdata[119]", "axi_wdata[120]", "axi_wdata[121]",
         "axi_wdata[122]", "axi_wdata[123]", "axi_wdata[124]", "axi_wdata[125]", "axi_wdata[126]",
         "axi_wdata[127]", "axi_wdata[192]", "axi_wdata[193]", "axi_wdata[194]", "axi_wdata[195]",
         "axi_wdata[196]", "axi_wdata[197]", "axi_wdata[198]", "axi_wdata[199]", "axi_wdata[200]",
         "axi_wdata[201]", "axi_wdata[202]", "axi_wdata[203]", "axi_wdata[204]", "axi_wdata[205]",
         "axi_wdata[206]", "axi_wdata[207]", "axi_wdata[208]", "axi_wdata[209]", "axi_wdata[210]",
         "axi_wdata[211]", "axi_wdata[212]", "axi_wdata[213]", "axi_wdata[214]", "axi_wdata[215]",
         "axi_wdata[216]", "axi_wdata[217]", "axi_wdata[218]", "axi_wdata[219]", "axi_wdata[220]",
         "axi_wdata[221]", "axi_wdata[222]", "axi_wdata[223]", "axi_wdata[224]", "axi_wdata[225]",
         "axi_wdata[226]", "axi_wdata[227]", "axi_wdata[228]", "axi_wdata[229]", "axi_wdata[230]",
         "axi_wdata[231]", "axi_wdata[232]", "axi_wdata[233]", "axi_wdata[234]", "axi_wdata[235]",
         "axi_wdata[236]", "axi_wdata[237]", "axi_wdata[238]", "axi_wdata[239]", "axi_wdata[240]",
         "axi_wdata[241]", "axi_wdata[242]", "axi_wdata[243]", "axi_wdata[244]", "axi_wdata[245]",
         "axi_wdata[246]", "axi_wdata[247]", "axi_wdata[248]", "axi_wdata[249]", "axi_wdata[250]",
         "axi_wdata[251]", "axi_wdata[252]", "axi_wdata[253]", "axi_wdata[254]", "axi_wdata[255]"]
reason = "a write-back carries only the 64-bit sequence number in bytes 16 to 23, and the other lanes are driven low under a zero strobe"

# Port budgets the locked limits leave open: the scan pins in functional mode, every port in
# scan shift, and the drivers and loads of the plan
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clock-domain crossings of the register block
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each reset enters a synchronizer in its own domain and one in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_cdc.request*", "u_ahb_regs.u_cdc.acknowledge*"]
reason = "four-phase request and acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_cdc.held_*", "u_ahb_regs.u_cdc.response_*"]
reason = "command and response are held stable under the request and the acknowledge"

# Branches that no input can reach, from the RTL as built
[[coverage.exclude]]
module = "sac_pipeline"
text = ["default: begin"]
reason = "the invalidate state machine has seven states in a 3-bit code, and no transition writes the eighth"

[[coverage.exclude]]
module = "sac_lookup_in"
text = ["if (lookup_stays) begin"]
reason = "lookup_ready leaves room for one word in the skid buffer, so the buffer holds two words only while the lookup register is empty, and a grant from a full buffer never has a word to shift in behind it (the text also matches three other lines, which the runs cover)"

[[coverage.exclude]]
module = "sac_miss_table"
text = ["end else if (rd_load) begin"]
reason = "the fill engine is ready from the first cycle after reset and stays ready, and no miss can ask for a read during the sweep, so a read request is always taken in the cycle it is offered"

[[coverage.exclude]]
module = "sac_miss_table"
text = ["if (cmd.state == MISS_REPLAY) begin"]
reason = "a retry ends in wait_victim, wait_drain or fill_req, and only an install puts an entry into replay"

[[coverage.exclude]]
module = "sac_miss_table"
text = ["if (cmd.free_node && (new_slot || !slot_free[slot_pick])) begin"]
reason = "a lookup and a replay never share P3, and the replay memory holds 64 words while at most PIN_DEPTH (48) lookups wait, so the word picked for the next lookup is always free"

# The grade: clk_core, the first clock of the main mode, at 1.000 ns at most
[[goal]]
figure = "period_ns"
max = 1.0

# Own targets kept from the integration ECO: hold reserve for flat timing at the chip, setup kept
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[power]
workload = "test=workload,version=2"
