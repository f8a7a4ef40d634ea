module prop_cluster (in_valid, out_valid);
  input in_valid;
  output out_valid;
  wire hop;
  prop_tile u_tile_west (.in_valid(in_valid), .out_valid(hop));
  prop_tile u_tile_east (.in_valid(hop), .out_valid(out_valid));
endmodule
