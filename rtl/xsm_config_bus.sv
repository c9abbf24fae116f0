module xsm_config_bus (
  input  logic             core_clk,
  input  logic [2:0]       column_reset_n,

  // access from the control decoder
  input  logic             access_valid,
  input  logic             access_broadcast,
  input  logic [2:0]       access_target,
  input  logic             access_write,
  input  logic [9:0]       access_address,
  input  logic [31:0]      access_write_data,
  output logic             answer_valid,
  output logic [31:0]      answer_data,

  // partition config ports, index is the partition number
  output logic [5:0]       config_valid,
  output logic [5:0]       config_write,
  output logic [5:0][9:0]  config_address,
  output logic [5:0][31:0] config_write_data,
  input  logic [5:0]       config_read_valid,
  input  logic [5:0][31:0] config_read_data
);

  // per column, stage 2 is the easternmost
  logic        stage_valid     [3];
  logic        stage_broadcast [3];
  logic [2:0]  stage_target    [3];
  logic        stage_write     [3];
  logic [9:0]  stage_address   [3];
  logic [31:0] stage_data      [3];
  logic        stage_answer_valid [4];
  logic [31:0] stage_answer_data  [4];

  assign stage_answer_valid[0] = 1'b0;
  assign stage_answer_data[0]  = '0;

  for (genvar column = 0; column < 3; column++) begin : g_column
    logic        from_east_valid;
    logic        from_east_broadcast;
    logic [2:0]  from_east_target;
    logic        from_east_write;
    logic [9:0]  from_east_address;
    logic [31:0] from_east_data;

    if (column == 2) begin : g_east
      assign from_east_valid     = access_valid;
      assign from_east_broadcast = access_broadcast;
      assign from_east_target    = access_target;
      assign from_east_write     = access_write;
      assign from_east_address   = access_address;
      assign from_east_data      = access_write_data;
    end else begin : g_chain
      assign from_east_valid     = stage_valid[column + 1];
      assign from_east_broadcast = stage_broadcast[column + 1];
      assign from_east_target    = stage_target[column + 1];
      assign from_east_write     = stage_write[column + 1];
      assign from_east_address   = stage_address[column + 1];
      assign from_east_data      = stage_data[column + 1];
    end

    xsm_config_stage #(.COLUMN(column)) u_stage (
      .core_clk           (core_clk),
      .reset_n            (column_reset_n[column]),
      .access_valid       (from_east_valid),
      .access_broadcast   (from_east_broadcast),
      .access_target      (from_east_target),
      .access_write       (from_east_write),
      .access_address     (from_east_address),
      .access_write_data  (from_east_data),
      .west_valid         (stage_valid[column]),
      .west_broadcast     (stage_broadcast[column]),
      .west_target        (stage_target[column]),
      .south_config_valid (config_valid[column]),
      .north_config_valid (config_valid[column + 3]),
      .config_write       (stage_write[column]),
      .config_address     (stage_address[column]),
      .config_write_data  (stage_data[column]),
      .south_read_valid   (config_read_valid[column]),
      .south_read_data    (config_read_data[column]),
      .north_read_valid   (config_read_valid[column + 3]),
      .north_read_data    (config_read_data[column + 3]),
      .west_answer_valid  (stage_answer_valid[column]),
      .west_answer_data   (stage_answer_data[column]),
      .answer_valid       (stage_answer_valid[column + 1]),
      .answer_data        (stage_answer_data[column + 1])
    );

    assign config_write[column]          = stage_write[column];
    assign config_write[column + 3]      = stage_write[column];
    assign config_address[column]        = stage_address[column];
    assign config_address[column + 3]    = stage_address[column];
    assign config_write_data[column]     = stage_data[column];
    assign config_write_data[column + 3] = stage_data[column];
  end

  assign answer_valid = stage_answer_valid[3];
  assign answer_data  = stage_answer_data[3];

endmodule
