# the first lockup latch of the tile becomes a cell that no library holds
0,/ DLLx1_ASAP7_75t_L /s// DLLx1_ASAP7_75t_missing /
