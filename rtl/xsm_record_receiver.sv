module xsm_record_receiver #(
  parameter int WIDTH = 65
) (
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  localparam int DEPTH = xsm_pkg::RECORD_CREDITS;

  // one-hot pointers, so the head multiplexer selects straight from flops
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH:0]   valid_count;

  // the sender holds DEPTH credits, so a push always finds a free entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    xsm_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (push & write_select[i]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[i])
      stored <= push_data;

    assign entry[i] = stored;
  end

  always_ff @(posedge core_clk)
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      valid_count  <= '0;
      credit       <= 1'b0;
    end else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      valid_count <= valid_count + (DEPTH+1)'(push) - (DEPTH+1)'(pop);
      credit      <= pop;
    end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++)
      head_data = head_data | (entry[i] & {WIDTH{read_select[i]}});
  end

  assign head_valid = valid_count != '0;

endmodule
