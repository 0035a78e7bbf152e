// Channel registers, key and association staging, installs and next-PN access.
module msrx_config
  import msrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request_valid,
  input  logic         request_write,
  input  logic [7:0]   request_address,
  input  logic [31:0]  request_data,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // REGISTERS
  output logic [31:0]  window,
  output logic [63:0]  assoc_enable,
  input  logic [63:0]  exhausted,
  input  logic [31:0]  dropped,
  output logic         sci_write,
  output logic [3:0]   sci_index,
  output logic         sci_high,
  output logic [31:0]  sci_data,
  output logic         sci_valid_write,
  input  logic [31:0]  sci_read_word,
  input  logic [15:0]  sci_valid,

  // INSTALL
  output logic [255:0] key_stage,
  output logic [255:0] sa_stage,
  output logic [5:0]   install_assoc,
  output logic         key_request,
  output logic         sa_request,
  input  logic         key_grant,
  input  logic         sa_grant,

  // NEXT PN
  output logic [5:0]   pn_assoc,
  output logic [63:0]  pn_write_data,
  output logic         pn_write_request,
  input  logic         pn_write_grant,
  output logic         pn_read_request,
  input  logic         pn_read_grant,
  input  logic         pn_read_done,
  input  logic [63:0]  pn_read_data,

  output logic         busy
);

  logic        take;
  logic        operation;          // an install or next-PN access is under way
  logic        written;            // the memory write is done, ack next
  logic        read_high;
  logic        read_waiting;
  logic [31:0] pn_low_stage;
  logic [31:0] read_word;
  logic [7:0]  address;
  logic [7:0]  sci_offset;
  logic        sci_word;
  logic        next_pn_word;
  logic        starts_operation;

  assign take    = request_valid && !cfg_ack && !operation;
  assign address = request_address;

  // DECODE
  assign sci_offset       = address - REG_SCI_TABLE;
  assign sci_word         = sci_offset < 8'd32;
  assign next_pn_word     = address[7] == REG_NEXT_PN[7];
  assign starts_operation = (request_write && (address == REG_INSTALL))
                          || (request_write && next_pn_word && address[0])
                          || (!request_write && next_pn_word);

  // REGISTER WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window       <= '0;
      assoc_enable <= '0;
      key_stage    <= '0;
      sa_stage     <= '0;
      pn_low_stage <= '0;
    end else if (take && request_write) begin
      if (address == REG_REPLAY_WINDOW) begin
        window <= request_data;
      end
      if (address == REG_ASSOC_ENABLE0) begin
        assoc_enable[31:0] <= request_data;
      end
      if (address == REG_ASSOC_ENABLE1) begin
        assoc_enable[63:32] <= request_data;
      end
      // Each staging word has its own constant slice, because a part-select with a variable
      // base was read by one synthesis front end as a write that can fall off the vector.
      for (int word = 0; word < 8; word++) begin
        if ((address[7:3] == REG_KEY_STAGE[7:3]) && (address[2:0] == 3'(word))) begin
          key_stage[255 - 32 * word -: 32] <= request_data;
        end
        if ((address[7:3] == REG_SA_STAGE[7:3]) && (address[2:0] == 3'(word))) begin
          sa_stage[255 - 32 * word -: 32] <= request_data;
        end
      end
      if (next_pn_word && !address[0]) begin
        pn_low_stage <= request_data;
      end
    end
  end

  assign sci_write       = take && request_write && sci_word;
  assign sci_index       = sci_offset[4:1];
  assign sci_high        = sci_offset[0];
  assign sci_data        = request_data;
  assign sci_valid_write = take && request_write && (address == REG_SCI_VALID);

  // INSTALL AND NEXT-PN OPERATIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation        <= 1'b0;
      written          <= 1'b0;
      key_request      <= 1'b0;
      sa_request       <= 1'b0;
      pn_write_request <= 1'b0;
      pn_read_request  <= 1'b0;
      read_waiting     <= 1'b0;
    end else begin
      written <= 1'b0;
      if (take && request_write && (address == REG_INSTALL)) begin
        operation   <= 1'b1;
        key_request <= request_data[8];
        sa_request  <= request_data[9];
      end else if (take && request_write && next_pn_word && address[0]) begin
        operation        <= 1'b1;
        pn_write_request <= 1'b1;
      end else if (take && !request_write && next_pn_word) begin
        operation       <= 1'b1;
        pn_read_request <= 1'b1;
      end

      if (key_grant) begin
        key_request <= 1'b0;
      end
      if (sa_grant) begin
        sa_request <= 1'b0;
      end
      if (pn_write_grant) begin
        pn_write_request <= 1'b0;
      end
      if (pn_read_grant) begin
        pn_read_request <= 1'b0;
        read_waiting    <= 1'b1;
      end
      if (pn_read_done) begin
        read_waiting <= 1'b0;
      end

      // The ack follows the cycle in which the macro takes its last write.
      if (operation && !written && !cfg_ack
          && !(key_request && !key_grant) && !(sa_request && !sa_grant)
          && !(pn_write_request && !pn_write_grant)
          && !pn_read_request && !read_waiting) begin
        written <= 1'b1;
      end
      if (written || (operation && read_waiting && pn_read_done)) begin
        operation <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      install_assoc <= request_data[5:0];
      pn_assoc      <= address[6:1];
      pn_write_data <= {request_data, pn_low_stage};
      read_high     <= address[0];
    end
  end

  // READ DATA
  always_comb begin
    read_word = '0;
    if (address == REG_REPLAY_WINDOW) begin
      read_word = window;
    end
    if (address == REG_ASSOC_ENABLE0) begin
      read_word = assoc_enable[31:0];
    end
    if (address == REG_ASSOC_ENABLE1) begin
      read_word = assoc_enable[63:32];
    end
    if (address == REG_SCI_VALID) begin
      read_word = {16'b0, sci_valid};
    end
    if (address == REG_EXHAUSTED0) begin
      read_word = exhausted[31:0];
    end
    if (address == REG_EXHAUSTED1) begin
      read_word = exhausted[63:32];
    end
    if (address == REG_DROPPED) begin
      read_word = dropped;
    end
    if (sci_word) begin
      read_word = sci_read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= (take && !starts_operation) || written || (read_waiting && pn_read_done);
    end
  end

  always_ff @(posedge clk) begin
    if (take && !request_write) begin
      cfg_rdata <= read_word;
    end else if (take) begin
      cfg_rdata <= '0;
    end else if (read_waiting && pn_read_done) begin
      cfg_rdata <= read_high ? pn_read_data[63:32] : pn_read_data[31:0];
    end else if (written) begin
      cfg_rdata <= '0;
    end
  end

  assign busy = operation || cfg_ack || request_valid;

endmodule
