/ \\benes1_data\[0\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(scan_en)/
