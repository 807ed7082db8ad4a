# CLOCK TREE
# Liberty limits every net to a fanout of 8, clock nets included, so leaf clusters stay at 8 and the root is
# buffered every 100 um.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 100
