# Tamarack-SAC releases 1.1 to 1.3: the integration ECO on the routed database of release 1.0
include = ["signoff/tamarack_sac.limits.toml", "signoff/tamarack_sac_releases.toml"]
design = "build/eco/design.json"

[vars]
variant = "base-integration"
# The routed and signed-off database of release 1.0
released = "base-eco"

[files]
synth = "build/flow/results/asap7/tamarack_sac/$variant/1_2_synth_eco.v"
odb = "build/flow/results/asap7/tamarack_sac/$variant/6_final.odb"
gds = "build/flow/results/asap7/tamarack_sac/$variant/6_final.gds"

# Everything but the ECO's own cells and nets stays as released. New cells and nets carry the
# prefix int_ or an output synchronizer's name. The names after the patterns are the cell that it
# removes (the AND gate of ahb_hreadyout) and the existing nets that it routes again.
# eco/frozen_except.py holds this list to the ECO run's own record. The logic is not kept, since
# the ECO changes the function of the nine outputs' gates; rtl proves it against the patched RTL,
# and equiv against release 1.0's synthesized netlist with the same change (files.synth, written
# by flow/synth_eco.tcl).
[frozen]
start = "build/flow/results/asap7/tamarack_sac/$released/6_final.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
except = ["int_*",
          "u_lookup_ready_rst.*",
          "u_release_ready_rst.*",
          "u_context_valid_rst.*",
          "gen_axi_rst*",
          "_100424_",
          "_000091_",
          "_000925_",
          "_001240_",
          "_001253_",
          "_001325_",
          "_001356_",
          "_001360_",
          "_001838_",
          "_001866_",
          "_001886_",
          "_001890_",
          "_001906_",
          "_002602_",
          "_002607_",
          "_002609_",
          "_002626_",
          "_003030_",
          "_011817_",
          "_011853_",
          "_011856_",
          "_011882_",
          "_011888_",
          "_011889_",
          "_012031_",
          "_012056_",
          "_012978_",
          "_013206_",
          "_013831_",
          "_013955_",
          "_014427_",
          "_014829_",
          "_014830_",
          "_014832_",
          "_014844_",
          "_016692_",
          "_017501_",
          "_017548_",
          "_018079_",
          "_018081_",
          "_018128_",
          "_018195_",
          "_018506_",
          "_040610_",
          "_044132_",
          "_044906_",
          "_044908_",
          "_044909_",
          "_050482_",
          "_061148_",
          "axi_rid[0]",
          "axi_rready",
          "clknet_1_0__leaf_u_ahb_regs.invalidate_clk",
          "clknet_1_0__leaf_u_miss_table.gen_entry[4].sa_clk",
          "clknet_3_2_0_u_fill_engine.u_clock_gate_write.gated_clk",
          "clknet_leaf_13_u_context_out.context_clk",
          "clknet_leaf_154_clk_core_regs",
          "clknet_leaf_160_clk_core_regs",
          "clknet_leaf_183_clk_core_regs",
          "clknet_leaf_199_clk_core_regs",
          "clknet_leaf_208_clk_core_regs",
          "clknet_leaf_214_clk_core_regs",
          "clknet_leaf_22_clk_core_regs",
          "clknet_leaf_40_clk_core_regs",
          "clknet_leaf_9_u_context_out.gen_entry[4].entry_clk",
          "context_data[218]",
          "net1003",
          "net1038",
          "net1087",
          "net1090",
          "net1137",
          "net1138",
          "net1139",
          "net11583",
          "net11792",
          "net11877",
          "net11887",
          "net11889",
          "net11932",
          "net12904",
          "net13144",
          "net1328",
          "net13285",
          "net13550",
          "net13570",
          "net13576",
          "net13584",
          "net13779",
          "net13780",
          "net13781",
          "net1385",
          "net1444",
          "net15252",
          "net15256",
          "net15362",
          "net15421",
          "net15617",
          "net16103",
          "net16146",
          "net17622",
          "net18026",
          "net633",
          "net649",
          "scan_in_buffer_net_5",
          "scan_in_buffer_net_8",
          "scan_in_buffer_net_9",
          "test_mode",
          "u_ahb_regs.u_clock_gate_inject.enable",
          "u_context_out.p4_context[185]",
          "u_context_out.p4_context[24]",
          "u_key_array.gen_way[1].u_sram.wdata[98]",
          "u_key_array.gen_way[2].u_sram.rdata[109]",
          "u_tag_array.gen_way[1].rdata[14]"]
reason = "the integration ECO of release 1.1 adds the output synchronizers, the merged ahb_hreadyout gate, the delay buffers and their nets, rewires the gates of the nine outputs, removes the fillers that new cells replace, and routes again the nets whose pins changed, that cross a new cell or that an earlier route named in a violation"

[power]
workload = "test=workload"
