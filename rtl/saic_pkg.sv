package saic_pkg;

  // GSM training sequences (3GPP, Multiplexing and multiple access on the
  // radio path, section 5.2.3), bit 0 of the sequence in bit 0
  localparam logic [25:0] TSC_BITS [0:7] = '{
    26'b11101001000100001110100100,
    26'b11101101000111101110110100,
    26'b01110000100101110111000010,
    26'b01111000100010110111100010,
    26'b11010110000010011101011000,
    26'b01011100100000110101110010,
    26'b11111001010001101111100101,
    26'b00111101110100100011110111
  };

  // bit k is 1 where training symbol t_k is -1
  function automatic logic [25:0] training_symbols(input logic [2:0] tsc);
    training_symbols = TSC_BITS[tsc];
  endfunction

endpackage
