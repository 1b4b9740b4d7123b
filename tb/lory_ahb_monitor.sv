`timescale 1ns/1ps

module lory_ahb_monitor (
  input logic       hclk,
  input logic       hresetn,
  input logic       enable,
  input logic       ahb_sel,
  input logic [1:0] ahb_trans,
  input logic       ahb_ready,
  input logic       ahb_readyout,
  input logic       ahb_resp
);

  // DATA PHASE STATE
  logic phase_ours = 1'b0;       // address phase was ours (any transfer type)
  logic phase_active = 1'b0;     // ... and NONSEQ or SEQ
  logic phase_first = 1'b0;
  logic error_first = 1'b0;
  int   stall = 0;
  int   longest_stall = 0;

  // Signals are sampled at the falling edge, half a cycle away from every
  // driving edge, so that netlists with any flop model give the same view.
  always @(negedge hclk) begin
    if (hresetn !== 1'b1 || enable !== 1'b1) begin
      phase_ours = 1'b0;
      phase_active = 1'b0;
      phase_first = 1'b0;
      error_first = 1'b0;
      stall = 0;
    end else begin

      // RESPONSE RULES
      assert (!$isunknown({ahb_readyout, ahb_resp}))
        else $error("AHB: readyout or resp unknown");
      if (error_first)
        assert (ahb_readyout && ahb_resp)
          else $error("AHB: ERROR response without its second cycle (readyout %b resp %b)", ahb_readyout, ahb_resp);
      if (ahb_readyout && ahb_resp)
        assert (error_first)
          else $error("AHB: ERROR completes without a first cycle with readyout low");
      if (!phase_ours)
        assert (ahb_readyout && !ahb_resp)
          else $error("AHB: not addressed, but no zero-wait OKAY (readyout %b resp %b)", ahb_readyout, ahb_resp);
      else if (!phase_active)
        assert (ahb_readyout && !ahb_resp)
          else $error("AHB: IDLE or BUSY transfer without zero-wait OKAY (readyout %b resp %b)", ahb_readyout, ahb_resp);
      else if (phase_first)
        assert (!ahb_readyout)
          else $error("AHB: NONSEQ or SEQ transfer completed without a wait state");

      // STALL BOUND
      if (phase_ours && !ahb_readyout) begin
        stall = stall + 1;
        if (stall > longest_stall)
          longest_stall = stall;
        assert (stall <= 48)
          else $error("AHB: transfer stalled for %0d cycles", stall);
      end
      error_first = ahb_resp && !ahb_readyout;

      // NEXT DATA PHASE
      if (ahb_ready) begin
        phase_ours = ahb_sel;
        phase_active = ahb_sel && ahb_trans[1];
        phase_first = 1'b1;
        stall = 0;
      end else begin
        phase_first = 1'b0;
      end
    end
  end

endmodule
