# M8 AND M9
# The platform gives them no resistance, and the flow's drop analysis stops on
# that (PSM-0021). These are the extraction rules' figures, in ohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
