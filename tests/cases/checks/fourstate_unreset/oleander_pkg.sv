package oleander_pkg;
  localparam int SYMBOL_BITS = 8;
endpackage
