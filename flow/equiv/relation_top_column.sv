// The one-hot column of each top port register against its column
module relation_top_column (
  input logic [3:0] top_column [4]
);
  for (genvar l = 0; l < 4; l++) begin : g_lane
    (* keep *) logic [15:0] column_hot;
    assign column_hot = 16'(1) << top_column[l];
  end
endmodule

// Element by element, so that top_column stays a memory on the new side
bind pending relation_top_column column_relation (
  .top_column('{top_column[0], top_column[1], top_column[2], top_column[3]})
);
