// ECP5 PLL model

// The outputs are generated here with delays (Verilator --timing), one
// window per PFD period. Each window places the VCO ticks evenly across the
// measured length of the previous reference period, so every output makes an
// exact number of cycles per reference period and follows a drifting
// reference with no slip. Edges are placed to the build's time precision,
// which must be 1 ps or finer. The lock time comes from +pll_lock_us
// (default 50), and a testbench can give one PLL its own lock time with the
// task set_lock_us before the first window opens. A testbench can drop lock
// with the task drop_lock.
// Dynamic phase stepping, the ENCLK enables and CLKFB are not modelled.

// The model is written as ordered behavioural code, so blocking assignments
// in edge-triggered blocks and computed delays are intended.
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // output table
  // String parameters are compared with literals of other lengths.
  /* verilator lint_off WIDTHEXPAND */
  function automatic int divider(input int k);
    case (k)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic real phase_ticks(input int k);
    case (k)
      0:       return real'(CLKOP_CPHASE - (CLKOP_DIV - 1)) + real'(CLKOP_FPHASE) / 8.0;
      1:       return real'(CLKOS_CPHASE - (CLKOS_DIV - 1)) + real'(CLKOS_FPHASE) / 8.0;
      2:       return real'(CLKOS2_CPHASE - (CLKOS2_DIV - 1)) + real'(CLKOS2_FPHASE) / 8.0;
      default: return real'(CLKOS3_CPHASE - (CLKOS3_DIV - 1)) + real'(CLKOS3_FPHASE) / 8.0;
    endcase
  endfunction

  function automatic bit enabled(input int k);
    case (k)
      0:       return CLKOP_ENABLE == "ENABLED";
      1:       return CLKOS_ENABLE == "ENABLED";
      2:       return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  function automatic int feedback_output();
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") return 1;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return 2;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return 3;
    return 0;
  endfunction
  /* verilator lint_on WIDTHEXPAND */

  localparam int FEEDBACK = feedback_output();
  localparam int TICKS_PER_WINDOW = CLKFB_DIV * divider(FEEDBACK);

  // Delay every output edge a little behind its reference edge so that no
  // output edge shares a time step with CLKI.
  localparam real LAG_NS = 0.1;

  // Times are kept in ns whatever the time unit of the build.
  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  real lock_us;
  initial begin
    if (!$value$plusargs("pll_lock_us=%f", lock_us)) lock_us = 50.0;
  end

  // reference tracking
  logic hold;
  assign hold = (RST === 1'b1) || (STDBY === 1'b1);

  real    last_edge;
  real    ref_period;
  real    lock_at;
  int     ref_edges;
  int     edge_total;
  int     windows;
  real    window_start;
  real    window_length;
  int     generation;
  logic   running;
  logic   locked;

  initial begin
    ref_edges  = 0;
    edge_total = 0;
    windows    = 0;
    generation = 0;
    running    = 1'b0;
    locked     = 1'b0;
    last_edge  = 0.0;
    ref_period = 0.0;
    lock_at    = 0.0;
    window_start  = 0.0;
    window_length = 0.0;
  end

  always @(posedge CLKI) begin
    edge_total = edge_total + 1;
    if (!hold) begin
      if (ref_edges > 0) ref_period = now_ns() - last_edge;
      last_edge = now_ns();
      ref_edges = ref_edges + 1;

      // open a window every CLKI_DIV measured periods
      if (ref_edges >= 2 && (ref_edges - 2) % CLKI_DIV == 0) begin
        if (!running) begin
          running    = 1'b1;
          generation = generation + 1;
          lock_at    = now_ns() + lock_us * 1000.0;
        end
        window_length = ref_period * CLKI_DIV;
        window_start  = now_ns() + LAG_NS;
        windows       = windows + 1;
      end

      if (running && !locked && now_ns() >= lock_at) locked = 1'b1;
    end
  end

  // drop lock when the reference stops or the PLL is held
  initial begin
    int seen;
    forever begin
      wait (running);
      seen = edge_total;
      #(4.0 * ref_period * CLKI_DIV * 1ns);
      if (hold || edge_total == seen) begin
        running   = 1'b0;
        locked    = 1'b0;
        ref_edges = 0;
      end
    end
  end

  // Drop lock with the reference still running, for a testbench. The
  // outputs run on, and lock returns lock_us after the given time.
  task automatic drop_lock(input real unlocked_us);
    locked  = 1'b0;
    lock_at = now_ns() + (unlocked_us + lock_us) * 1000.0;
  endtask

  task automatic set_lock_us(input real new_lock_us);
    lock_us = new_lock_us;
  endtask

  always @(posedge hold) begin
    running   = 1'b0;
    locked    = 1'b0;
    ref_edges = 0;
  end

  // output dividers
  for (genvar k = 0; k < 4; k++) begin : outputs
    localparam int  DIV   = divider(k);
    localparam real HALF  = DIV / 2.0;
    localparam real SHIFT = phase_ticks(k) - phase_ticks(FEEDBACK);

    logic level;

    initial begin
      int  handled;
      int  window;
      int  owner;
      int  base;
      real start;
      real tick;
      real offset;
      real position;
      real target;
      logic next;

      level   = 1'b0;
      handled = 0;
      forever begin
        wait (windows != handled);
        handled = windows;
        window  = windows - 1;
        owner   = generation;
        start   = window_start;
        tick    = window_length / TICKS_PER_WINDOW;

        // find the first edge at or after the window's first VCO tick
        base   = ((window % DIV) * (TICKS_PER_WINDOW % DIV)) % DIV;
        offset = real'(base) - SHIFT;
        while (offset < 0.0) offset = offset + DIV;
        while (offset >= DIV) offset = offset - DIV;
        if (offset == 0.0) begin
          position = 0.0;
          next     = 1'b1;
        end else if (offset <= HALF) begin
          position = HALF - offset;
          next     = 1'b0;
        end else begin
          position = DIV - offset;
          next     = 1'b1;
        end

        // place this window's edges
        while (position < TICKS_PER_WINDOW && running && owner == generation) begin
          target = start + position * tick;
          if (target - now_ns() > 0.0005) #((target - now_ns()) * 1ns);
          if (!(running && owner == generation)) break;
          level    = next;
          next     = !next;
          position = position + HALF;
        end
      end
    end
  end

  assign CLKOP    = enabled(0) && running && outputs[0].level;
  assign CLKOS    = enabled(1) && running && outputs[1].level;
  assign CLKOS2   = enabled(2) && running && outputs[2].level;
  assign CLKOS3   = enabled(3) && running && outputs[3].level;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = running && outputs[FEEDBACK].level;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
