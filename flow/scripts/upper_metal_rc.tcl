# M8 AND M9
# The platform gives the power metals no resistance, which stops the drop analysis of the
# final report. The values are the ones that sign-off takes for these layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
