$i\ TAPCELL_ASAP7_75t_R stray_tap ();
