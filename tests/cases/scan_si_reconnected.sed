0,/\.SI(/s/\.SI([^)]*)/.SI(scan_en)/
