# M8 and M9 carry the top's power straps, but the platform gives them no
# resistance, and the final drop analysis stops on that. These are the
# extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
