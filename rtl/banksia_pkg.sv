package banksia_pkg;

  // record fields on se_data
  localparam int RecColorLsb = 0;
  localparam int RecCoverLsb = 64;
  localparam int RecCoarseLsb = 80;
  localparam int RecTileLsb = 84;
  localparam int RecReservedLsb = 100;

  // tile geometry
  localparam int Slots = 4;
  localparam int WordsPerTile = 32;
  localparam int SamplesPerWord = 8;
  localparam int Banks = 4;
  localparam int TileWordAddrBits = 7;
  localparam int QueueDepth = 64;

  // blend factors
  typedef enum logic [3:0] {
    FactorZero = 4'd0,
    FactorOne = 4'd1,
    FactorSrcColor = 4'd2,
    FactorOneMinusSrcColor = 4'd3,
    FactorDstColor = 4'd4,
    FactorOneMinusDstColor = 4'd5,
    FactorSrcAlpha = 4'd6,
    FactorOneMinusSrcAlpha = 4'd7,
    FactorDstAlpha = 4'd8,
    FactorOneMinusDstAlpha = 4'd9,
    FactorConstColor = 4'd10,
    FactorOneMinusConstColor = 4'd11,
    FactorConstAlpha = 4'd12,
    FactorOneMinusConstAlpha = 4'd13,
    FactorSrcAlphaSaturate = 4'd14,
    FactorReserved = 4'd15
  } factor_t;

  // blend equations
  typedef enum logic [2:0] {
    EquationAdd = 3'd0,
    EquationSubtract = 3'd1,
    EquationReverseSubtract = 3'd2,
    EquationMin = 3'd3,
    EquationMax = 3'd4
  } equation_t;

  // applied blend state
  typedef struct packed {
    logic [3:0] write_mask;
    logic [2:0] alpha_equation;
    logic [3:0] alpha_dst_factor;
    logic [3:0] alpha_src_factor;
    logic [2:0] color_equation;
    logic [3:0] color_dst_factor;
    logic [3:0] color_src_factor;
  } blend_state_t;

  // src ONE, dst ZERO, ADD for color and alpha, all channels written
  localparam blend_state_t BlendStateReset = {4'hf, 3'd0, 4'd0, 4'd1, 3'd0, 4'd0, 4'd1};

  // register offsets
  localparam logic [7:0] RegBlend = 8'h00;
  localparam logic [7:0] RegConstant = 8'h04;
  localparam logic [7:0] RegClearColor = 8'h08;
  localparam logic [7:0] RegCommand = 8'h0c;
  localparam logic [7:0] RegStatus = 8'h10;
  localparam logic [7:0] RegDropped = 8'h14;

  // command codes
  localparam logic [1:0] CommandNone = 2'd0;
  localparam logic [1:0] CommandApply = 2'd1;
  localparam logic [1:0] CommandFastClear = 2'd2;
  localparam logic [1:0] CommandFlush = 2'd3;

endpackage
