// Empty model of the kit's well tap, which has no logic.
module TAPCELL_ASAP7_75t_L ();
endmodule
