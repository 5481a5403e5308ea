// The manager's third-word flag against the word index it copies
module relation_word_third (
  input logic [1:0] word_index
);
  (* keep *) logic word_third;
  assign word_third = word_index == 2'd2;
endmodule

bind pending relation_word_third word_relation (.*);
