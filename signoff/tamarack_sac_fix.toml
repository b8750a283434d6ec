# Tamarack-SAC release 1.5: the refused ERR_INJECT write and ID version 2, wired from release 1.4's
# spare cells in metal and vias alone
include = ["signoff/tamarack_sac.limits.toml", "signoff/tamarack_sac_releases.toml"]
design = "build/eco15/design.json"

[vars]
variant = "base-fix"
# The routed and signed-off database of release 1.4
released = "base-spare"
# Reference of equiv, in the variant's results
reference = "1_2_synth_fix.v"

# The reference of equiv is release 1.4's reference with the change synthesized from
# eco/inject_double_reference.v and spliced in (eco/reference_fix.py). Against a fresh synthesis of
# the patched RTL, equiv cannot decide seven SEC-DED and tag write-data registers, whose XOR trees
# the new synthesis pairs differently (Tamarack-SAC design review, W-14); rtl proves the layout
# against the patched RTL itself.
[files]
synth = "build/flow/results/asap7/tamarack_sac/$variant/$reference"
odb = "build/flow/results/asap7/tamarack_sac/$variant/6_final.odb"
gds = "build/flow/results/asap7/tamarack_sac/$variant/6_final.gds"

# Release 1.4 stays, base layers and fill included. Only the nets that the fix routed differ: the
# new nets fix_*, the design nets that they join, the nets whose pins moved onto them and the spare
# groups' tie nets that the taken cells left. The taken spare cells keep their masters and places.
# eco/frozen_except.py holds this list to the stage's record (fix_record.txt).
[frozen]
start = "build/flow/results/asap7/tamarack_sac/$released/6_final.odb"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
except = ["_009449_",
          "_009452_",
          "_009453_",
          "_009454_",
          "_009455_",
          "_009456_",
          "_009457_",
          "_009458_",
          "_009460_",
          "_009461_",
          "_009462_",
          "_009463_",
          "_009464_",
          "_009465_",
          "_009466_",
          "_013027_",
          "_014889_",
          "_014890_",
          "_026498_",
          "_044909_",
          "_044929_",
          "fix_differ_0",
          "fix_differ_1",
          "fix_differ_2",
          "fix_differ_3",
          "fix_differ_4",
          "fix_differ_5",
          "fix_differ_6",
          "fix_differ_high",
          "fix_differ_low",
          "fix_double_6",
          "fix_double_same",
          "fix_id_bit_0",
          "fix_id_bit_1",
          "fix_id_load",
          "fix_id_load_n",
          "fix_id_old_0_n",
          "fix_id_old_1_n",
          "fix_inject_write",
          "fix_refused",
          "fix_refused_n",
          "fix_same_01",
          "fix_same_23",
          "fix_same_45",
          "spare_45_low",
          "spare_48_low",
          "spare_50_high",
          "spare_50_low",
          "spare_51_low",
          "spare_54_low",
          "spare_55_high",
          "spare_55_low",
          "spare_56_low",
          "spare_57_high",
          "spare_57_low",
          "u_ahb_regs.command_error"]
reason = "release 1.5 wires 23 spare cells of release 1.4 to the design's nets in metal and vias, and routes only the nets whose pins changed"

[power]
workload = "test=workload,version=2"
