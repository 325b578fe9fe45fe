tb/eddy_pic_tb.sv
