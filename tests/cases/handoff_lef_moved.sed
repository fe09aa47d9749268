/^  PIN ahb_haddr\[0\]$/,/^  END ahb_haddr\[0\]$/s/LAYER M5 ;/LAYER M6 ;/
/^        RECT [0-9.]* 21\.500 [0-9.]* 23\.500 ;$/d
/^        RECT [0-9.]* 29\.500 [0-9.]* 31\.500 ;$/d
