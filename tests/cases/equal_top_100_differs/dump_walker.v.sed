# ============================================================================
# dump_walker.v.sed : node 1 word taken from the 16x16 bank
# ============================================================================

# The walker's 32x32 node word is loaded from bank 2's read data, so a dump
# that reaches a 32x32 node shows wrong pointers and states at the upload.
s/node1_word <= {node1_data\[44:28\], node1_data\[26:0\]};/node1_word <= {node2_data[44:28], node2_data[26:0]};/
