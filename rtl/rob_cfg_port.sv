// Register port front end

module rob_cfg_port (
  // register port, cfg_clk
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,

  // register access, clk
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE,
    DRAIN
  } state_t;

  // Cycles of cfg_clk that the port waits after its reset before it raises a
  // request. The core can still acknowledge an abandoned request until it
  // has seen the request level fall (four clk cycles), and that acknowledge
  // takes up to three cfg_clk edges to cross back. A new request raised
  // earlier could take it for its own.
  localparam int DRAIN_CYCLES = 3;

  state_t      state;
  logic [1:0]  drain_count;
  logic        port_req;
  logic        port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        host_released;
  logic        req_level;
  logic        ack_seen;

  logic        ack_pulse;

  logic        req_seen;
  logic        ack_level;
  logic [31:0] reply_rdata;
  logic        reply_error;

  // register the port inputs
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    port_write <= cfg_write;
    port_addr  <= cfg_addr;
    port_wdata <= cfg_wdata;
  end

  // synchronize the acknowledge level
  rob_sync #(.WIDTH(1)) u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // raise and drop the request level
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state         <= DRAIN;
      drain_count   <= 2'(DRAIN_CYCLES);
      req_level     <= 1'b0;
      host_released <= 1'b0;
      ack_pulse     <= 1'b0;
    end else begin
      ack_pulse <= 1'b0;
      case (state)
        DRAIN: begin
          if (drain_count != 2'd0) begin
            drain_count <= drain_count - 2'd1;
          end else if (~ack_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (port_req & ~ack_seen) begin
            req_level <= 1'b1;
            state     <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            req_level     <= 1'b0;
            ack_pulse     <= port_req;
            host_released <= 1'b0;
            state         <= RELEASE;
          end
        end
        RELEASE: begin
          // The port register shows the answered request for a cycle or two
          // after the acknowledge, so remember that the host dropped it.
          if ((host_released | ~port_req) & ~ack_seen) begin
            state <= IDLE;
          end else if (~port_req) begin
            host_released <= 1'b1;
          end
        end
      endcase
    end
  end

  // hold the access while the request level is up
  always_ff @(posedge cfg_clk) begin
    if (state == IDLE) begin
      access_write <= port_write;
      access_addr  <= port_addr;
      access_wdata <= port_wdata;
    end
  end

  // Acknowledge only while the host still holds its request. The host drops
  // cfg_req while cfg_rst_n is low, and the port's reset comes two edges
  // after the pin is sampled low, so an acknowledge of the dropped access
  // taken at those edges is kept off the pin.
  assign cfg_ack = ack_pulse & port_req;

  // take the reply once the acknowledge is seen
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end else if (state == REQUEST & ack_seen) begin
      cfg_rdata <= reply_rdata;
      cfg_error <= reply_error;
    end
  end

  // synchronize the request level
  rob_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_seen)
  );

  // perform the access and raise the acknowledge
  assign access_valid = req_seen & ~ack_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (access_valid) begin
      ack_level <= 1'b1;
    end else if (~req_seen) begin
      ack_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      reply_rdata <= access_rdata;
      reply_error <= access_error;
    end
  end

endmodule
