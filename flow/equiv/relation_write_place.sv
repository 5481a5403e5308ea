// Each column's bank write place against the pointer and column count it copies
module relation_write_place #(
  parameter int BANK_LOG2 = 10
) (
  input logic [1:0]           column_class,
  input logic [BANK_LOG2-1:0] buffer_write [16]
);
  for (genvar c = 0; c < 16; c++) begin : g_column
    (* keep *) logic [BANK_LOG2-1:0] write_place;

    always_comb
      case (column_class)
        2'd2:    write_place = {1'(c / 4), buffer_write[c][BANK_LOG2-2:0]};
        2'd3:    write_place = {2'(c / 4), buffer_write[c][BANK_LOG2-3:0]};
        default: write_place = buffer_write[c];
      endcase
  end
endmodule

// The array is passed element by element, because a whole-array reference
// would stop synthesis from keeping buffer_write as a memory, whose words
// are what the proof pairs with the old side.
bind pending relation_write_place #(.BANK_LOG2(BANK_LOG2)) place_relation (
  .column_class,
  .buffer_write('{buffer_write[0], buffer_write[1], buffer_write[2], buffer_write[3],
                  buffer_write[4], buffer_write[5], buffer_write[6], buffer_write[7],
                  buffer_write[8], buffer_write[9], buffer_write[10], buffer_write[11],
                  buffer_write[12], buffer_write[13], buffer_write[14], buffer_write[15]})
);
