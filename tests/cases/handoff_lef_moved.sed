/^  PIN ahb_haddr\[0\]$/,/^  END ahb_haddr\[0\]$/s/LAYER M5 ;/LAYER M6 ;/
/^        RECT 5\.508 21\.500 216\.652 23\.500 ;$/d
/^        RECT 5\.508 29\.500 216\.652 31\.500 ;$/d
