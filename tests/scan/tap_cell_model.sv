module TAPCELL_ASAP7_75t_R;
endmodule
