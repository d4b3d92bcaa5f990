# M2 runs between the followpin rails and carries most of the pin access, so
# the global router leaves half of its tracks to the detailed router. The other
# layers keep the platform's 0.25.
set_global_routing_layer_adjustment M2 0.5
