/^clock fabric_clk$/,$ {
/^derate none /d
}
