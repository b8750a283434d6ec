# Wire parasitics for placement and global-route estimates
#
# The routing layers are fitted to sign-off's extraction of run base, per net against its global
# route (runs rc-fit and rc-fit2 of scripts/compare_parasitics.py), so they include the usual
# global-route detour. Short nets and clock trunks still come out high, and the far pins of large
# nets low, so the slew repair at global route needs a 30% margin with these values (record "Wire
# parasitics of the estimates against sign-off's extraction", margins).

# Routing layers (kohm/um, fF/um)
# M1 carries no global route here, and its capacitance stays at the platform's placeholder.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.494E-02 -capacitance 1.513E-01
set_layer_rc -layer M3 -resistance 3.183E-02 -capacitance 1.439E-01
set_layer_rc -layer M4 -resistance 1.977E-02 -capacitance 2.046E-01
set_layer_rc -layer M5 -resistance 1.764E-02 -capacitance 1.546E-01
set_layer_rc -layer M6 -resistance 1.136E-02 -capacitance 1.646E-01
set_layer_rc -layer M7 -resistance 1.197E-02 -capacitance 1.767E-01

# Vias (kohm per cut), as sign-off extracts them
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03

# Placement estimates
# Each is the layer values above weighted by the global-route length of its own nets on base.
set_wire_rc -signal -resistance 2.655E-02 -capacitance 1.611E-01
set_wire_rc -clock -resistance 2.619E-02 -capacitance 1.580E-01
