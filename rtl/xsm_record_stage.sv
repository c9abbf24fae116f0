module xsm_record_stage #(
  parameter int COLUMN = 0
) (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // record ports of the two partitions of this column
  input  logic        south_record_valid,
  input  logic [64:0] south_record_data,
  output logic        south_record_ready,
  input  logic        north_record_valid,
  input  logic [64:0] north_record_data,
  output logic        north_record_ready,

  // chain from the west: last in bit 67, partition in bits 66:64
  input  logic        west_valid,
  input  logic [67:0] west_word,
  output logic        west_credit,

  // chain to the east
  output logic        east_valid,
  output logic [67:0] east_word,
  input  logic        east_credit,

  // grant from the east, passed west
  input  logic        grant_valid,
  input  logic [2:0]  grant_partition,
  output logic        west_grant_valid,
  output logic [2:0]  west_grant_partition,

  // partitions with a scan waiting, passed east
  input  logic [5:0]  west_pending,
  output logic [5:0]  east_pending
);

  localparam int CREDITS = xsm_pkg::RECORD_CREDITS;

  typedef enum logic [1:0] {
    IDLE,
    SOUTH,
    NORTH,
    CHAIN
  } source_t;

  typedef enum logic [1:0] {
    STAMP,
    SUMMARY,
    BODY
  } phase_t;

  // receivers
  logic        south_head_valid;
  logic [65:0] south_head;
  logic        north_head_valid;
  logic [65:0] north_head;
  logic        chain_head_valid;
  logic [67:0] chain_head;
  logic        south_pop;
  logic        north_pop;
  logic        chain_pop;

  // bit 65 of a stored beat: the N field is 0, read only on a scan's summary beat
  xsm_record_receiver #(.WIDTH(66)) u_south (
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (south_record_valid),
    .push_data  ({south_record_data[50:45] == 6'd0, south_record_data}),
    .pop        (south_pop),
    .head_valid (south_head_valid),
    .head_data  (south_head),
    .credit     (south_record_ready)
  );

  xsm_record_receiver #(.WIDTH(66)) u_north (
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (north_record_valid),
    .push_data  ({north_record_data[50:45] == 6'd0, north_record_data}),
    .pop        (north_pop),
    .head_valid (north_head_valid),
    .head_data  (north_head),
    .credit     (north_record_ready)
  );

  if (COLUMN > 0) begin : g_chain
    xsm_record_receiver #(.WIDTH(68)) u_chain (
      .core_clk   (core_clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .push       (west_valid),
      .push_data  (west_word),
      .pop        (chain_pop),
      .head_valid (chain_head_valid),
      .head_data  (chain_head),
      .credit     (west_credit)
    );
  end else begin : g_first
    assign chain_head_valid = 1'b0;
    assign chain_head       = '0;
    assign west_credit      = 1'b0;
  end

  // source of the granted scan
  source_t     source;
  phase_t      phase;
  logic [5:0]  records_left;
  logic [1:0]  record_beat;
  logic [2:0]  credits;
  logic        local_valid;
  logic [65:0] local_head;
  logic [2:0]  local_partition;
  logic        local_last;
  logic        send;
  logic [2:0]  grant_column;

  assign local_valid     = source == SOUTH ? south_head_valid : source == NORTH ? north_head_valid : 1'b0;
  assign local_head      = source == NORTH ? north_head : south_head;
  assign local_partition = source == NORTH ? 3'(COLUMN + 3) : 3'(COLUMN);

  // the scan ends with its summary beat when N is 0, else with the third beat of its last record
  always_comb
    case (phase)
      STAMP:   local_last = 1'b0;
      SUMMARY: local_last = local_head[65];
      default: local_last = records_left == 6'd1 && record_beat == 2'd2;
    endcase

  assign send      = credits != 3'd0 && (source == CHAIN ? chain_head_valid : local_valid);
  assign south_pop = send && source == SOUTH;
  assign north_pop = send && source == NORTH;
  assign chain_pop = send && source == CHAIN;

  assign grant_column = grant_partition >= 3'd3 ? grant_partition - 3'd3 : grant_partition;

  always_ff @(posedge core_clk)
    if (!reset_n) begin
      source  <= IDLE;
      phase   <= STAMP;
      credits <= 3'(CREDITS);
    end else begin
      credits <= credits - 3'(send) + 3'(east_credit);

      if (grant_valid) begin
        if (grant_partition == 3'(COLUMN))
          source <= SOUTH;
        else if (grant_partition == 3'(COLUMN + 3))
          source <= NORTH;
        else if (grant_column < 3'(COLUMN))
          source <= CHAIN;
      end else if (send) begin
        if (source == CHAIN ? chain_head[67] : local_last) begin
          source <= IDLE;
          phase  <= STAMP;
        end else if (source != CHAIN) begin
          phase <= phase == STAMP ? SUMMARY : BODY;
        end
      end
    end

  always_ff @(posedge core_clk)
    if (send && source != CHAIN && phase == SUMMARY) begin
      records_left <= local_head[50:45];
      record_beat  <= '0;
    end else if (send && source != CHAIN && phase == BODY) begin
      record_beat <= record_beat == 2'd2 ? 2'd0 : record_beat + 2'd1;
      if (record_beat == 2'd2)
        records_left <= records_left - 6'd1;
    end

  // registered hop to the east
  always_ff @(posedge core_clk)
    if (!reset_n)
      east_valid <= 1'b0;
    else
      east_valid <= send;

  always_ff @(posedge core_clk)
    if (send)
      east_word <= source == CHAIN ? chain_head : {local_last, local_partition, local_head[63:0]};

  // grant for the columns to the west
  if (COLUMN > 0) begin : g_grant
    always_ff @(posedge core_clk)
      if (!reset_n)
        west_grant_valid <= 1'b0;
      else
        west_grant_valid <= grant_valid && grant_column < 3'(COLUMN);

    always_ff @(posedge core_clk)
      if (grant_valid)
        west_grant_partition <= grant_partition;
  end else begin : g_no_grant
    assign west_grant_valid     = 1'b0;
    assign west_grant_partition = '0;
  end

  // waiting scans: a first beat at the head of a local receiver
  for (genvar k = 0; k < 6; k++) begin : g_pending
    if (k % 3 < COLUMN) begin : g_west
      always_ff @(posedge core_clk)
        if (!reset_n)
          east_pending[k] <= 1'b0;
        else
          east_pending[k] <= west_pending[k];
    end else if (k == COLUMN) begin : g_south
      always_ff @(posedge core_clk)
        if (!reset_n)
          east_pending[k] <= 1'b0;
        else
          east_pending[k] <= south_head_valid && south_head[64];
    end else if (k == COLUMN + 3) begin : g_north
      always_ff @(posedge core_clk)
        if (!reset_n)
          east_pending[k] <= 1'b0;
        else
          east_pending[k] <= north_head_valid && north_head[64];
    end else begin : g_east
      assign east_pending[k] = 1'b0;
    end
  end

endmodule
