# request_valid loses its asynchronous reset and copies cfg_req at every clock edge.
/^      request_valid <= 1'b0;$/d
/^      request_valid <= cfg_req;$/d
/^  \/\/ decode$/i\
  always_ff @(posedge clk) begin\
    request_valid <= cfg_req;\
  end\

