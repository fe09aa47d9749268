s/^\(set_input_delay -clock fabric_clk -max \)[0-9.]* \(\$south_inputs\)$/\11100.000 \2/
