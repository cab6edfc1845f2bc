# Placement settings with signals allowed onto TopMetal1
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
