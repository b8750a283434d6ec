# Tamarack-SAC, one flat level
include = "signoff/tamarack_sac.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/tamarack_sac/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/tamarack_sac/$variant/6_final.odb"
gds = "build/flow/results/asap7/tamarack_sac/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit macros with our own behavioural models, since the kit ships stubs or models with other ports
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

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

# Port budgets the locked limits leave open: the scan pins in functional mode, every port in
# scan shift, and the drivers and loads of the plan
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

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

[power]
workload = "test=workload"
