# Pads

# board load on every output
set_load 10 [all_outputs]

# The limits name no board driver, so every input pad sees a 1 ns edge.
set_input_transition 1.0 [all_inputs]
