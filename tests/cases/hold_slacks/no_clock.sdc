# The tiny block without clocks: no hold path is timed, and the table must not be written
set_input_delay 0 [get_ports {din scan_in scan_en}]
