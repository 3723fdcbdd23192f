// the kit's bond pad is metal only
module bondpad_70x70 (input pad);
endmodule
