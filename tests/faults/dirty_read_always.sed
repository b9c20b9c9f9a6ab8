# The dirty macro is read in every cycle, which changes no port and wastes its read power
s/dirty_read_enable = line_go;/dirty_read_enable = 1'b1;/
