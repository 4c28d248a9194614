s/^ BUFx2_ASAP7_75t_L scan_in_buffer_1 (/ BUFx2_ASAP7_75t_X scan_in_buffer_1 (/
