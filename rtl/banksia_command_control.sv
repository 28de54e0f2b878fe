module banksia_command_control
  import banksia_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         cmd_pending,
  input  logic [1:0]   cmd_code,
  input  blend_state_t staged_blend,
  input  logic [31:0]  staged_constant,
  input  logic [31:0]  staged_clear_color,
  output logic         cmd_done,

  input  logic         input_idle,
  input  logic         queue_idle,
  input  logic         retired,
  output logic         accept_stop,

  input  logic         head_valid,
  input  logic         lookup_hit,
  input  logic         lookup_valid,
  input  logic         sequencer_busy,
  input  logic         sequencer_done,
  output logic         miss_start,
  output logic         command_start,
  output logic [1:0]   command_code,

  output blend_state_t applied_blend,
  output logic [31:0]  applied_constant,
  output logic [31:0]  applied_clear_color
);

  typedef enum logic [1:0] {
    StateIdle,
    StateDrain,
    StateTiles,
    StateRelease
  } state_t;

  state_t state;
  logic   drained;
  logic   tile_command;

  // the order rule needs every record accepted before se_ready fell to retire before the command acts
  assign drained = input_idle && queue_idle && retired && !sequencer_busy;
  assign tile_command = cmd_code == CommandFastClear || cmd_code == CommandFlush;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= StateIdle;
    end else begin
      case (state)
        StateIdle: begin
          if (cmd_pending) begin
            state <= StateDrain;
          end
        end
        StateDrain: begin
          if (drained) begin
            state <= state_t'(tile_command ? StateTiles : StateRelease);
          end
        end
        StateTiles: begin
          if (sequencer_done) begin
            state <= StateRelease;
          end
        end
        default: begin
          if (!cmd_pending) begin
            state <= StateIdle;
          end
        end
      endcase
    end
  end

  assign accept_stop = cmd_pending || state != StateIdle;
  assign command_start = state == StateDrain && drained && tile_command;
  assign command_code = cmd_code;
  assign cmd_done = (state == StateDrain && drained && !tile_command) || (state == StateTiles && sequencer_done);

  // tile misses, also while a command drains the queue
  assign miss_start = head_valid && lookup_valid && !lookup_hit && retired && !sequencer_busy && (state == StateIdle || state == StateDrain);

  // applied state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      applied_blend <= BlendStateReset;
      applied_constant <= 32'd0;
      applied_clear_color <= 32'd0;
    end else if (state == StateDrain && drained && cmd_code == CommandApply) begin
      applied_blend <= staged_blend;
      applied_constant <= staged_constant;
      applied_clear_color <= staged_clear_color;
    end
  end

endmodule
