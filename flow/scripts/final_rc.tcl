# Top metal resistance

# Give M8 and M9 the extraction rules' resistance, since the platform leaves
# them at zero and the final report's drop analysis stops on that
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
