/^spare spare_c07_nand2_2 /d
s/^(spare spare_c12_sdfh_1 SDFHx1_ASAP7_75t_R) PLACED /\1 UNPLACED /
s/^(spare spare_lookup_aoi21_1 .* in:A1:)spare_lookup_tie_1:spare_lookup_tielo_1\/L /\1_008886_:u_lookup.s3_violation$_SDFFE_PP0P_\/QN /
