// Coded SRAM array with four data banks, six XOR sum banks and the update slots.
module lpm_coded_array
  import lpm_pkg::*;
#(
  parameter  int ROW_BITS  = BUCKET_BITS,
  parameter  int ROWS      = BUCKET_ROWS,
  parameter  int STORED_BITS = ROW_BITS,                  // low row bits kept, the rest written as 0
  localparam int ADDR_BITS = $clog2(ROWS)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,

  // LOOKUP READS
  input  logic [PIPES-1:0]             read_valid,
  input  logic [PIPES*2-1:0]           read_bank,
  input  logic [PIPES*ADDR_BITS-1:0]   read_row,
  output logic [PIPES*ROW_BITS-1:0]    read_data,          // rebuilt, cycle after the macro latch

  // UPDATE COMMAND
  input  logic                         slot_reserved,
  input  logic                         command_load,
  input  logic                         command_write,
  input  logic [ADDR_BITS-1:0]         command_row,
  input  logic [ROW_BITS-1:0]          command_data,
  output logic                         command_busy,
  output logic                         command_read_done,  // old row on command_row_data
  output logic                         command_write_done,
  output logic [ROW_BITS-1:0]          command_row_data,

  // COMMAND COPIES, ONE A MACRO
  input  logic [1:0]                   macro_bank [MACROS],  // command bank
  input  logic [ROW_BITS-1:0]          macro_mask [MACROS],  // bits of the row that the command writes
  input  logic [MACROS-1:0]            macro_clear,

  // CLEAR
  input  logic                         clear,
  input  logic [ADDR_BITS-1:0]         clear_row
);

  // Sum banks in the order S01, S02, S03, S12, S13, S23
  function automatic int sum_low(int index);
    return (index < 3) ? 0 : (index < 5) ? 1 : 2;
  endfunction

  function automatic int sum_high(int index);
    return (index < 3) ? index + 1 : (index < 5) ? index - 1 : 3;
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    READ_WAIT,
    READ_DATA,
    WRITE_WAIT
  } command_state_t;

  command_state_t       state;
  logic                 slot;
  logic                 read_slot;
  logic                 write_slot;
  logic                 command_access;
  logic [MACROS-1:0]    command_macro;

  logic [PIPES*BANKS-1:0]     data_select;
  logic [PIPES*SUM_BANKS-1:0] sum_select;
  logic [PIPES*BANKS-1:0]     data_select_q;
  logic [PIPES*SUM_BANKS-1:0] sum_select_q;

  logic [MACROS-1:0]    chip_enable;
  logic [MACROS-1:0]    write_enable;
  logic [ADDR_BITS-1:0] address [MACROS];
  logic [ROW_BITS-1:0]  write_data [MACROS];
  logic [ROW_BITS-1:0]  macro_data [MACROS];
  logic [STORED_BITS-1:0] stored_data [MACROS];

  logic                 hold_enable;
  logic                 hold_clk;
  logic [STORED_BITS-1:0] hold_row;
  logic [STORED_BITS-1:0] hold_sum [BANKS-1];

  // COMMAND SLOTS
  assign slot       = slot_reserved & ~clear;
  assign read_slot  = slot & (state == READ_WAIT);
  assign write_slot = slot & (state == WRITE_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (command_load) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (slot) begin
            state <= READ_DATA;
          end
        end
        READ_DATA: begin
          if (command_write) begin
            state <= WRITE_WAIT;
          end else begin
            state <= IDLE;
          end
        end
        WRITE_WAIT: begin
          if (slot) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign command_busy       = (state != IDLE);
  assign command_read_done  = (state == READ_DATA) & ~command_write;
  assign command_write_done = write_slot;
  assign command_access     = read_slot | write_slot;

  // Data bank of the command and the three sums that hold it, each macro
  // by its own copy of the bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      command_macro[b] = (macro_bank[b] == 2'(b));
    end
    for (int j = 0; j < SUM_BANKS; j++) begin
      command_macro[BANKS + j] = (macro_bank[BANKS + j] == 2'(sum_low(j))) |
                                 (macro_bank[BANKS + j] == 2'(sum_high(j)));
    end
  end

  // BANK SCHEDULE
  // Lookups are absent in reserved slots and during a clear. The partitions
  // drop them ahead of their input register, to keep this gate out of the
  // schedule path.
  lpm_bank_scheduler u_scheduler (
    .valid      (read_valid),
    .bank       (read_bank),
    .data_select(data_select),
    .sum_select (sum_select)
  );

  // MACRO INPUTS
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      chip_enable[m]  = macro_clear[m] | (command_access & command_macro[m]);
      write_enable[m] = macro_clear[m] | (write_slot & command_macro[m]);
      address[m]      = ({ADDR_BITS{macro_clear[m]}} & clear_row) |
                        ({ADDR_BITS{command_access & command_macro[m]}} & command_row);
      for (int p = 0; p < PIPES; p++) begin
        logic pipe_select;
        pipe_select     = (m < BANKS) ? data_select[p*BANKS + m] : sum_select[p*SUM_BANKS + m - BANKS];
        chip_enable[m]  = chip_enable[m] | pipe_select;
        address[m]      = address[m] | ({ADDR_BITS{pipe_select}} & read_row[p*ADDR_BITS +: ADDR_BITS]);
      end
    end
  end

  // MACROS
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [STORED_BITS-1:0] write_mask;
    logic [STORED_BITS-1:0] keep_mask;
    logic [STORED_BITS-1:0] stored_write;

    // Each macro forms its own write data from its own copies. Every term
    // is gated by the clear, so a clear writes zeros to all ten macros.
    assign write_mask = macro_mask[m][STORED_BITS-1:0] & ~{STORED_BITS{macro_clear[m]}};
    assign keep_mask  = ~macro_mask[m][STORED_BITS-1:0] & ~{STORED_BITS{macro_clear[m]}};

    // Bits above the stored ones are always written as zero, and their read
    // data is never used, so they carry no hold register, gather or bypass.
    assign write_data[m]  = ROW_BITS'(stored_write);
    assign stored_data[m] = macro_data[m][STORED_BITS-1:0];

    if (m < BANKS) begin : g_data
      assign stored_write = (write_mask & command_data[STORED_BITS-1:0]) | (keep_mask & hold_row);
    end else begin : g_sum
      localparam int LOW  = sum_low(m - BANKS);
      localparam int HIGH = sum_high(m - BANKS);

      logic low_select;
      logic high_select;

      assign low_select    = (macro_bank[m] == 2'(LOW)) & ~macro_clear[m];
      assign high_select   = (macro_bank[m] == 2'(HIGH)) & ~macro_clear[m];
      assign stored_write = (({STORED_BITS{low_select}} & hold_sum[HIGH - 1]) |
                             ({STORED_BITS{high_select}} & hold_sum[LOW])) ^
                            (write_mask & (hold_row ^ command_data[STORED_BITS-1:0]));
    end

    if (ROW_BITS == BUCKET_BITS && ROWS == BUCKET_ROWS) begin : g_bucket
      lpm_sram_bucket u_sram (
        .clk         (clk),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .chip_enable (chip_enable[m]),
        .write_enable(write_enable[m]),
        .address     (address[m]),
        .write_data  (write_data[m]),
        .read_data   (macro_data[m])
      );
    end else begin : g_node
      lpm_sram_node u_sram (
        .clk         (clk),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .chip_enable (chip_enable[m]),
        .write_enable(write_enable[m]),
        .address     (address[m]),
        .write_data  (write_data[m]),
        .read_data   (macro_data[m])
      );
    end
  end

  // REBUILD
  always_ff @(posedge clk) begin
    data_select_q <= data_select;
    sum_select_q  <= sum_select;
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      logic [STORED_BITS-1:0] data_part;
      logic [STORED_BITS-1:0] sum_part;
      data_part = '0;
      sum_part  = '0;
      for (int b = 0; b < BANKS; b++) begin
        data_part = data_part | ({STORED_BITS{data_select_q[p*BANKS + b]}} & stored_data[b]);
      end
      for (int j = 0; j < SUM_BANKS; j++) begin
        sum_part = sum_part | ({STORED_BITS{sum_select_q[p*SUM_BANKS + j]}} & stored_data[BANKS + j]);
      end
      read_data[p*ROW_BITS +: ROW_BITS] = ROW_BITS'(data_part ^ sum_part);
    end
  end

  // HOLD REGISTERS
  always_comb begin
    logic [STORED_BITS-1:0] row_data;
    row_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      row_data = row_data | ({STORED_BITS{command_macro[b]}} & stored_data[b]);
    end
    command_row_data = ROW_BITS'(row_data);
  end

  assign hold_enable = (state == READ_DATA) & command_write;

  lpm_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_enable),
    .test_enable(scan_en | test_mode),
    .gated_clk  (hold_clk)
  );

  // Hold slot i takes the sum of the command bank with its i-th other bank,
  // so sum S_ab fills slot b-1 for bank a and slot a for bank b. Each sum's
  // read data is selected by that macro's own copy of the bank.
  always_ff @(posedge hold_clk) begin
    hold_row <= command_row_data[STORED_BITS-1:0];
    for (int i = 0; i < BANKS - 1; i++) begin
      logic [STORED_BITS-1:0] sum_row;
      sum_row = '0;
      for (int j = 0; j < SUM_BANKS; j++) begin
        logic pick;
        pick    = (macro_bank[BANKS + j] == 2'(sum_low(j)) && i == sum_high(j) - 1) ||
                  (macro_bank[BANKS + j] == 2'(sum_high(j)) && i == sum_low(j));
        sum_row = sum_row | ({STORED_BITS{pick}} & stored_data[BANKS + j]);
      end
      hold_sum[i] <= sum_row;
    end
  end

endmodule
