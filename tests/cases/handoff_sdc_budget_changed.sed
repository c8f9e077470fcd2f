0,/^set_output_delay 550\.0000 /s//set_output_delay 540.0000 /
