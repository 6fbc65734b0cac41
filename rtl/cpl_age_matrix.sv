// ---------------------------------------------------------------------------
// cpl_age_matrix.sv : oldest-first pick over the table
// ---------------------------------------------------------------------------
module cpl_age_matrix #(
  parameter int DEPTH = 32
) (
  input  logic             clk_core,
  input  logic [DEPTH-1:0] allocate,
  input  logic [DEPTH-1:0] request,
  input  logic [DEPTH-1:0] waiting,
  output logic [DEPTH-1:0] grant,
  output logic [DEPTH-1:0] oldest
);

  // precedes[i][j] is set when entry i was written before entry j
  logic [DEPTH-1:0][DEPTH-1:0] precedes;

  // Only the upper triangle is stored. The pair bits are not reset, because
  // a pair is written whenever either of its entries is written, so every
  // pair of live entries holds a known order.
  for (genvar i = 0; i < DEPTH; i++) begin : row
    assign precedes[i][i] = 1'b0;

    for (genvar j = i + 1; j < DEPTH; j++) begin : pair
      logic first;

      always_ff @(posedge clk_core) begin
        if (allocate[i] | allocate[j]) begin
          first <= allocate[j];
        end
      end

      assign precedes[i][j] = first;
      assign precedes[j][i] = ~first;
    end
  end

  // grant the request with no older request, and find the oldest waiting
  for (genvar i = 0; i < DEPTH; i++) begin : pick
    logic [DEPTH-1:0] older;
    logic [DEPTH-1:0] older_waiting;

    for (genvar j = 0; j < DEPTH; j++) begin : column
      assign older[j]         = request[j] & precedes[j][i];
      assign older_waiting[j] = waiting[j] & precedes[j][i];
    end

    assign grant[i]  = request[i] & ~|older;
    assign oldest[i] = waiting[i] & ~|older_waiting;
  end

endmodule
