# M2 runs between the followpin rails and carries most of the pin access, so
# the global router leaves half of its tracks to the detailed router. The other
# layers keep the platform's 0.25, which the spine track budget counts with.
set_global_routing_layer_adjustment M2 0.5

# Clock nets route on M4 to M7, as the tree was built on M5's resistance.
set_routing_layers -signal M2-M7 -clock M4-M7

# The spine repeaters stand FIRM in slots sized for a BUFx6f, between the spine
# registers. Setup repair at global route upsized two of them to BUFx12f, which
# then overlapped their neighbours and stopped detailed placement (DPL-0033).
set_dont_touch [get_cells spine_repeater_*]
# The nets into them are closed too: hold repair at global route, asked to
# buffer in front of a repeater that it may not touch, stopped (RSZ-3009).
set_dont_touch [get_nets -of_objects [get_pins spine_repeater_*/A]]
