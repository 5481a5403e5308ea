// The one-hot lane of a segment-3 request against its lane, in both entries
// of the request's head buffer
module relation_segment3_lane (
  input logic [7:0] spare_data,
  input logic [7:0] out_data
);
  (* keep *) logic [3:0] spare_hot;
  (* keep *) logic [3:0] out_hot;
  assign spare_hot = 4'(1) << spare_data[3:2];
  assign out_hot   = 4'(1) << out_data[3:2];
endmodule

bind pending.seg3_req_buffer relation_segment3_lane lane_relation (.*);
