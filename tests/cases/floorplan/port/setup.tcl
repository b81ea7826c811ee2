# Routing settings as the partition flow writes them
set signal_layers M2-M6
set clock_layers M4-M6
