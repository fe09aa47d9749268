s/^(spare spare_version_ao222_1 .* in:A1:)[^ ]+ in:A2:[^ ]+ in:B1:[^ ]+ in:B2:[^ ]+ (.*) out:Y:-$/\1_010487_:_046780_\/Y in:A2:_010487_:_046780_\/Y in:B1:eco1_repeated:spare_version_buf4_1\/Y in:B2:eco1_repeated:spare_version_buf4_1\/Y \2 out:Y:eco1_gated/
s/^(spare spare_version_buf4_1 .*) out:Y:-$/\1 out:Y:eco1_repeated/
s/^(spare spare_version_buf2_2 .*) out:Y:-$/\1 out:Y:eco1_stray/
$a\
spare_output spare_version_ao222_1 Y eco1_gated 1\
spare_output spare_version_buf4_1 Y eco1_repeated 2\
spare_output spare_version_buf2_2 Y eco1_stray 1\
spare_output spare_c00_inv_1 Y - 0
