# host_rx_data[0] and host_rx_data[1] trade places in the tool's abstract
s/^\(  [A-Z]* host_rx_data\)\[0\]$/\1[swap]/
s/^\(  [A-Z]* host_rx_data\)\[1\]$/\1[0]/
s/^\(  [A-Z]* host_rx_data\)\[swap\]$/\1[1]/
