# ============================================================================
# sim_models.tcl  Gate simulation models of the ASAP7 cells
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set output   $::env(STRG_MODELS)

# ----------------------------------------------------------------------------
# Logic and flops from the Liberty functions
# ----------------------------------------------------------------------------
# Functions do not change with the corner, so the slow libraries serve.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                      SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        yosys read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$lib
    }
}
yosys write_verilog -noattr $output

# ----------------------------------------------------------------------------
# Clock gates and physical cells
# ----------------------------------------------------------------------------
# read_liberty leaves out the clock gates, whose state table it cannot
# read. Each gets a latch that is open while CLK is low.
set handle [open $output a]
foreach vt {LVT RVT SLVT} {
    set lib [open $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    set text [read $lib]
    close $lib
    foreach {match cell} [regexp -all -inline {cell \((ICG\w+)\)} $text] {
        puts $handle "
module $cell (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule"
    }
}

# Taps, fill and decap carry no logic and get empty modules.
foreach flavour {L R SL} {
    set lef [open $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    set text [read $lef]
    close $lef
    foreach {match cell} [regexp -all -inline {MACRO ((?:TAPCELL|FILLER|DECAP)\w*)} $text] {
        puts $handle "\nmodule $cell ();\nendmodule"
    }
}
close $handle
