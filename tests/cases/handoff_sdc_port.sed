0,/get_ports {cmd_bist_start\[0\]}/s//get_ports {cmd_bist_begin[0]}/
