# Top final report preparation

# Give M8 and M9 the resistance of the extraction rules, since the platform leaves it out
# and the drop analysis stops without it
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
