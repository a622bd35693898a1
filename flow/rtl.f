# RTL sources, one path or glob a line from the project root
rtl/*.sv
