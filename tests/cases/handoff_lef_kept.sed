/^  PIN ahb_haddr\[0\]$/,/^  END ahb_haddr\[0\]$/s/LAYER M5 ;/LAYER M6 ;/
s/^  SIZE 219\.888 BY 183\.600 ;$/  SIZE 219.888 BY 184.032 ;/
s/^      RECT 0\.000 0\.000 219\.888 183\.600 ;$/      RECT 0.000 0.000 219.888 184.032 ;/
