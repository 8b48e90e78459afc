# host_rx_valid under another name, and an M7 obstruction over the whole die
s/^  PIN host_rx_valid$/  PIN host_rx_vaild/
s/^  END host_rx_valid$/  END host_rx_vaild/
/^    LAYER M7 ;$/a\
        RECT 0 0 1000 1000 ;
