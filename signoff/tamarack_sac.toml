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
from = ["u_ahb_regs.u_cdc.request*", "u_ahb_regs.u_cdc.acknowledge*", "u_reset_sync_core_in_fabric.*", "u_reset_sync_fabric_in_core.*"]
reason = "four-phase request and acknowledge, and each domain's reset seen in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_cdc.held_*", "u_ahb_regs.u_cdc.response_*"]
reason = "command and response are held stable under the request and the acknowledge"

[power]
workload = "test=workload"
