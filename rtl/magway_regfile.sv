// ============================================================================
// magway_regfile.sv    AHB-Lite register file
// ============================================================================

module magway_regfile (
  input  logic         hclk,
  input  logic         hrst,
  input  logic         hresetn_synced,

  // AHB-Lite subordinate
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Configuration crossing
  output logic         cfg_request,
  input  logic         cfg_acknowledge,
  input  logic         cfg_accepted,
  output logic [18:0]  cfg_payload,

  // Coefficient crossing
  output logic         coef_request,
  input  logic         coef_acknowledge,
  input  logic         coef_accepted,
  output logic [7:0]   coef_payload_address,
  output logic [127:0] coef_payload_data,

  // Compute domain status, synchronized
  input  logic         status_idle,
  input  logic         status_reset,
  input  logic         status_cfg_valid
);

  localparam logic [31:0] ID_VALUE      = 32'h4D57_0100;
  localparam logic [7:0]  CONTROL_RESET = 8'h00;
  localparam logic [10:0] WIDTH_RESET   = 11'd1920;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    REG_ID,
    REG_CONTROL,
    REG_WIDTH,
    REG_STATUS,
    REG_COEF_ADDR,
    REG_COEF_DATA0,
    REG_COEF_DATA1,
    REG_COEF_DATA2,
    REG_COEF_DATA3,
    REG_NONE
  } register_t;

  register_t address_decode;

  always_comb begin
    case (ahb_haddr[11:2])
      10'd0:   address_decode = REG_ID;
      10'd1:   address_decode = REG_CONTROL;
      10'd2:   address_decode = REG_WIDTH;
      10'd3:   address_decode = REG_STATUS;
      10'd4:   address_decode = REG_COEF_ADDR;
      10'd5:   address_decode = REG_COEF_DATA0;
      10'd6:   address_decode = REG_COEF_DATA1;
      10'd7:   address_decode = REG_COEF_DATA2;
      10'd8:   address_decode = REG_COEF_DATA3;
      default: address_decode = REG_NONE;
    endcase
  end

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    CONFIRM,
    CROSSING,
    STAGING_WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t    state;
  state_t    state_next;
  register_t target;
  logic      staging_write;
  logic      ready;
  logic      response_error;
  logic [10:0] write_data;
  logic [1:0]  confirm_count;
  logic        confirmed;

  logic address_phase;
  logic size_word;
  logic to_config;
  logic to_coef_addr;
  logic to_staging;
  logic target_config;
  logic write_valid;
  logic channel_busy;
  logic channel_done;
  logic channel_accepted;
  logic start_transfer;

  logic        cfg_busy;
  logic        coef_busy;
  logic [7:0]  control;
  logic [10:0] width;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_word     = (ahb_hsize == 3'd2);
  assign to_config     = (address_decode == REG_CONTROL) | (address_decode == REG_WIDTH);
  assign to_coef_addr  = (address_decode == REG_COEF_ADDR);
  assign to_staging    = (address_decode == REG_COEF_DATA0) | (address_decode == REG_COEF_DATA1) |
                         (address_decode == REG_COEF_DATA2) | (address_decode == REG_COEF_DATA3);
  assign target_config = (target == REG_CONTROL) | (target == REG_WIDTH);

  // Write data checks
  always_comb begin
    case (target)
      REG_CONTROL: write_valid = (ahb_hwdata[1:0] != 2'd3) & (ahb_hwdata[5:3] <= 3'd4);
      REG_WIDTH:   write_valid = (ahb_hwdata[2:0] == 3'd0) & (ahb_hwdata[10:3] != 8'd0);
      default:     write_valid = 1'b1;
    endcase
  end

  assign channel_busy     = target_config ? cfg_busy : coef_busy;
  assign channel_done     = target_config ? (cfg_request & cfg_acknowledge) : (coef_request & coef_acknowledge);
  assign channel_accepted = target_config ? cfg_accepted : coef_accepted;
  assign confirmed        = (confirm_count == 2'd2) & hresetn_synced;
  assign start_transfer   = (state == CONFIRM) & confirmed & ~status_reset & ~channel_busy & ~hrst;

  // Write data confirmation
  // A manager may assert HRESETn asynchronously in the data phase, and its
  // write data is then undefined. The data is held from the end of the data
  // phase, and the crossing starts three edges later at the earliest, once the
  // synchronized reset shows that the pin was still high at the next edge. A
  // fall that the first stage missed at the sample edge is seen there.
  always_ff @(posedge hclk) begin
    if (state == CHECK) begin
      write_data    <= ahb_hwdata[10:0];
      confirm_count <= 2'd0;
    end else if ((state == CONFIRM) & (confirm_count != 2'd2)) begin
      confirm_count <= confirm_count + 2'd1;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      CHECK: begin
        if (~write_valid | status_reset)
          state_next = ERROR_FIRST;
        else
          state_next = CONFIRM;
      end
      CONFIRM: begin
        if (~hresetn_synced)
          state_next = IDLE;
        else if (status_reset)
          state_next = ERROR_FIRST;
        else if (confirmed & ~channel_busy)
          state_next = CROSSING;
      end
      CROSSING: begin
        if (channel_done & channel_accepted)
          state_next = IDLE;
        else if (channel_done)
          state_next = ERROR_FIRST;
      end
      STAGING_WAIT: begin
        if (~coef_busy)
          state_next = IDLE;
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        if (~address_phase)
          state_next = IDLE;
        else if (ahb_hwrite & ~size_word)
          state_next = ERROR_FIRST;
        else if (ahb_hwrite & (to_config | to_coef_addr))
          state_next = CHECK;
        else if (ahb_hwrite & to_staging & coef_busy)
          state_next = STAGING_WAIT;
        else
          state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      state          <= IDLE;
      target         <= REG_NONE;
      staging_write  <= 1'b0;
      ready          <= 1'b1;
      response_error <= 1'b0;
    end else begin
      state          <= state_next;
      ready          <= (state_next == IDLE) | (state_next == ERROR_LAST);
      response_error <= (state_next == ERROR_FIRST) | (state_next == ERROR_LAST);
      if (address_phase) begin
        target        <= address_decode;
        staging_write <= ahb_hwrite & size_word & to_staging;
      end else if (ready) begin
        staging_write <= 1'b0;
      end
    end
  end

  assign ahb_hreadyout = ready;
  assign ahb_hresp     = response_error;

  // --------------------------------------------------------------------------
  // Configuration transfer after a reset of either domain
  // --------------------------------------------------------------------------

  // The clk domain needs the whole configuration again after its own reset
  // (its copy is no longer valid) and after an AHB reset (the registers went
  // back to their reset values). A register write takes precedence.
  logic resend;
  logic automatic_busy;
  logic automatic_start;
  logic config_pending;

  assign config_pending  = resend | ~status_cfg_valid;
  assign automatic_start = config_pending & status_idle & ~cfg_busy & ~(((state == CHECK) | (state == CONFIRM)) & target_config) & ~hrst;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      resend         <= 1'b1;
      automatic_busy <= 1'b0;
    end else begin
      if (automatic_start)
        automatic_busy <= 1'b1;
      else if (cfg_request & cfg_acknowledge)
        automatic_busy <= 1'b0;
      if (cfg_request & cfg_acknowledge & cfg_accepted & (automatic_busy | ((state == CROSSING) & target_config)))
        resend <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing requests
  // --------------------------------------------------------------------------

  // A request stays up until its acknowledge returns, also through an AHB
  // reset, and the payload is held with it. The clk domain therefore either
  // takes the whole payload or never sees the request. Only with both domains
  // in reset, as at power-up, is the request cleared, because the clk domain
  // then refuses it and no new request starts before its reset has ended.
  logic cfg_start;
  logic coef_start;

  assign cfg_start  = automatic_start | (start_transfer & target_config);
  assign coef_start = start_transfer & ~target_config;
  assign cfg_busy   = cfg_request | cfg_acknowledge;
  assign coef_busy  = coef_request | coef_acknowledge;

  always_ff @(posedge hclk) begin
    if (hrst & status_reset) begin
      cfg_request  <= 1'b0;
      coef_request <= 1'b0;
    end else begin
      cfg_request  <= cfg_start | (cfg_request & ~cfg_acknowledge);
      coef_request <= coef_start | (coef_request & ~coef_acknowledge);
    end
  end

  always_ff @(posedge hclk) begin
    if (cfg_start) begin
      if (automatic_start)
        cfg_payload <= {width, control};
      else if (target == REG_CONTROL)
        cfg_payload <= {width, write_data[7:0]};
      else
        cfg_payload <= {write_data, control};
    end
    if (coef_start) begin
      coef_payload_address <= write_data[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (hrst) begin
      control <= CONTROL_RESET;
      width   <= WIDTH_RESET;
    end else if ((state == CROSSING) & target_config & cfg_request & cfg_acknowledge & cfg_accepted) begin
      control <= cfg_payload[7:0];
      width   <= cfg_payload[18:8];
    end
  end

  // Coefficient staging has no reset, because it is crossing payload.
  always_ff @(posedge hclk) begin
    if (staging_write & ready) begin
      case (target)
        REG_COEF_DATA0: coef_payload_data[31:0]   <= ahb_hwdata;
        REG_COEF_DATA1: coef_payload_data[63:32]  <= ahb_hwdata;
        REG_COEF_DATA2: coef_payload_data[95:64]  <= ahb_hwdata;
        default:        coef_payload_data[127:96] <= ahb_hwdata;
      endcase
    end
  end

  // Read data
  always_comb begin
    case (target)
      REG_ID:         ahb_hrdata = ID_VALUE;
      REG_CONTROL:    ahb_hrdata = {24'd0, control};
      REG_WIDTH:      ahb_hrdata = {21'd0, width};
      REG_STATUS:     ahb_hrdata = {29'd0, status_reset, config_pending, status_idle};
      REG_COEF_DATA0: ahb_hrdata = coef_payload_data[31:0];
      REG_COEF_DATA1: ahb_hrdata = coef_payload_data[63:32];
      REG_COEF_DATA2: ahb_hrdata = coef_payload_data[95:64];
      REG_COEF_DATA3: ahb_hrdata = coef_payload_data[127:96];
      default:        ahb_hrdata = 32'd0;
    endcase
  end

endmodule
