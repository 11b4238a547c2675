package bench_pkg;

  // script operations, as written by the case generator
  localparam logic [3:0] OpEnd = 4'd0;
  localparam logic [3:0] OpBeat = 4'd1;
  localparam logic [3:0] OpSync = 4'd2;
  localparam logic [3:0] OpRingWrite = 4'd3;
  localparam logic [3:0] OpRingRead = 4'd4;
  localparam logic [3:0] OpReset = 4'd5;
  localparam logic [3:0] OpReady = 4'd6;
  localparam logic [3:0] OpGap = 4'd7;
  localparam logic [3:0] OpMark = 4'd8;
  localparam logic [3:0] OpCheckSpan = 4'd9;
  localparam logic [3:0] OpWindow = 4'd10;
  localparam logic [3:0] OpRestart = 4'd11;
  localparam logic [3:0] OpPll = 4'd12;
  localparam logic [3:0] OpWait = 4'd13;
  localparam logic [3:0] OpLastBeat = 4'd14;

  // reset kinds
  localparam int ResetCore = 1;
  localparam int ResetRing = 2;
  localparam int LockLoss = 3;
  localparam int LockPulse = 4;
  localparam int TestModeChange = 5;

  localparam int NoSlot = 255;
  localparam int Slots = 32;
  localparam int ScriptDepth = 8192;
  localparam int ExpectedDepth = 4096;

endpackage
