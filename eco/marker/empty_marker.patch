diff --git a/model/beam.py b/model/beam.py
index c13809d..f3499ea 100644
--- a/model/beam.py
+++ b/model/beam.py
@@ -24,6 +24,9 @@ LINE_LENGTH_ADDRESS = 0x00
 CHANNEL_MASK_ADDRESS = 0x01
 OUTPUT_SHIFT_ADDRESS = 0x06
 LINE_LENGTH_RESET = 0
+LINE_LENGTH_BITS = 13
+EMPTY_MARKER_BIT = 15
+EMPTY_MARKER_RESET = 0
 CHANNEL_MASK_RESET = 0xFFFF
 OUTPUT_SHIFT_RESET = 0
 OUTPUT_SHIFT_BITS = 2
diff --git a/model/chip.py b/model/chip.py
index 5b8563d..32315a8 100644
--- a/model/chip.py
+++ b/model/chip.py
@@ -76,6 +76,9 @@ class Line:
     depth: int = 0
     channels: list = None
     shift: int = 0
+    empty_marker: int = 0
+    decision: str = ""
+    decided: int = -1
 
 
 @dataclass
@@ -88,6 +91,15 @@ class ShiftWrite:
     pending: int | None = None
 
 
+@dataclass
+class LengthWrite:
+    """A write to 0x00 as the core takes it, with the line pending then."""
+    time: int
+    length: int
+    empty_marker: int
+    pending: int | None = None
+
+
 class Chip:
     """Frames of the output bus for one stimulus under one timing."""
 
@@ -101,6 +113,8 @@ class Chip:
         self.line_count = 0
         self.log = []
         self.shift_writes = []
+        self.length_writes = []
+        self.lines = {}
 
     # Port timing
 
@@ -148,6 +162,7 @@ class Chip:
         self.line_length = beam.LINE_LENGTH_RESET
         self.channel_mask = beam.CHANNEL_MASK_RESET
         self.output_shift = beam.OUTPUT_SHIFT_RESET
+        self.empty_marker = beam.EMPTY_MARKER_RESET
         self.written = 0
         self.written_total = 0
         self.running = None
@@ -209,7 +224,10 @@ class Chip:
         if kind == beam.REGISTER_WRITE:
             address, value = data[1], (data[2] << 8) | data[3]
             if address == beam.LINE_LENGTH_ADDRESS:
-                self.line_length = value & 0x1FFF
+                self.line_length = value & ((1 << beam.LINE_LENGTH_BITS) - 1)
+                self.empty_marker = (value >> beam.EMPTY_MARKER_BIT) & 1
+                pending = None if self.pending is None else self.pending.number
+                self.length_writes.append(LengthWrite(t, self.line_length, self.empty_marker, pending))
             elif address == beam.CHANNEL_MASK_ADDRESS:
                 self.channel_mask = value
             elif address == beam.OUTPUT_SHIFT_ADDRESS:
@@ -237,7 +255,9 @@ class Chip:
                 return
             ready = t + self.timing.prefetch * self.stimulus.core.period
             self.pending = Line(number, table_set, largest_delay, base, self.line_length,
-                                self.channel_mask, ready, shift=self.output_shift)
+                                self.channel_mask, ready, shift=self.output_shift,
+                                empty_marker=self.empty_marker)
+            self.lines[number] = self.pending
 
     def log_shift_write(self, t):
         write = ShiftWrite(t, self.output_shift)
@@ -264,13 +284,21 @@ class Chip:
             if line is None or line.ready > t:
                 return
             self.pending = None
+            line.decided = t
+
+            # Drop the line for the window, or for being empty with a marker asked
             if self.window_drops(line):
-                self.log.append((t, f"line {line.number} dropped by the window"))
+                line.decision = "window"
+            elif line.length == 0 and line.empty_marker:
+                line.decision = "empty"
+            if line.decision:
+                self.log.append((t, f"line {line.number} dropped ({line.decision})"))
                 self.frames.append(Frame(t, "marker", line=line.number))
                 self.markers += line.owed
                 return
 
             # Begin the pending line and read its first depth in the same frame
+            line.decision = "begun"
             self.begin(line)
             self.running = line
         if line.depth < line.length:
diff --git a/rtl/wb_command_dispatch.sv b/rtl/wb_command_dispatch.sv
index 11bcb8f..d90affe 100644
--- a/rtl/wb_command_dispatch.sv
+++ b/rtl/wb_command_dispatch.sv
@@ -15,6 +15,7 @@ module wb_command_dispatch (
   input  logic        pending_valid,
   input  logic        pending_set,
   output logic [12:0] line_length,
+  output logic        empty_marker,
   output logic [15:0] channel_mask,
   output logic [1:0]  output_shift,
   output logic        line_start,
@@ -56,10 +57,12 @@ module wb_command_dispatch (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       line_length    <= '0;
+      empty_marker   <= 1'b0;
       channel_closed <= '0;
       output_shift   <= '0;
     end else if (register_write && command_payload[23:16] == 8'h00) begin
-      line_length <= command_payload[12:0];
+      line_length  <= command_payload[12:0];
+      empty_marker <= command_payload[15];
     end else if (register_write && command_payload[23:16] == 8'h01) begin
       channel_closed <= ~command_payload[15:0];
     end else if (register_write && command_payload[23:16] == 8'h06) begin
diff --git a/rtl/wb_core.sv b/rtl/wb_core.sv
index 820f155..ed02935 100644
--- a/rtl/wb_core.sv
+++ b/rtl/wb_core.sv
@@ -32,6 +32,7 @@ module wb_core #(
   logic [3:0]  frame_slot;
 
   logic [12:0] line_length;
+  logic        empty_marker;
   logic [15:0] channel_mask;
   logic [1:0]  output_shift;
   logic        line_start;
@@ -102,6 +103,7 @@ module wb_core #(
     .pending_valid      (pending_valid),
     .pending_set        (pending_set),
     .line_length        (line_length),
+    .empty_marker       (empty_marker),
     .channel_mask       (channel_mask),
     .output_shift       (output_shift),
     .line_start         (line_start),
@@ -126,6 +128,7 @@ module wb_core #(
     .line_start_largest  (line_start_largest),
     .line_start_base     (line_start_base),
     .line_length         (line_length),
+    .empty_marker        (empty_marker),
     .channel_mask        (channel_mask),
     .output_shift        (output_shift),
     .channels_ok         (channels_ok),
diff --git a/rtl/wb_line_control.sv b/rtl/wb_line_control.sv
index 2fa30a2..2b9a21c 100644
--- a/rtl/wb_line_control.sv
+++ b/rtl/wb_line_control.sv
@@ -10,6 +10,7 @@ module wb_line_control (
   input  logic [8:0]  line_start_largest,
   input  logic [15:0] line_start_base,
   input  logic [12:0] line_length,
+  input  logic        empty_marker,
   input  logic [15:0] channel_mask,
   input  logic [1:0]  output_shift,
   input  logic        channels_ok,
@@ -32,6 +33,7 @@ module wb_line_control (
 );
 
   logic [15:0] pending_base;
+  logic        pending_empty_marker;
   logic        pending_too_deep;
   logic [15:0] pending_mask;
   logic [1:0]  pending_shift;
@@ -79,7 +81,8 @@ module wb_line_control (
       pending_written     <= !pending_lag[15];
       window_drop         <= pending_too_deep
                           || (!base_lag[15] && base_lag >= 16'd496)
-                          || (!buffer_full && base_lag >= sets_written);
+                          || (!buffer_full && base_lag >= sets_written)
+                          || (pending_length == 13'd0 && pending_empty_marker);
       channels_ok_seen    <= channels_ok;
       channels_ready_seen <= channels_ready;
       reading             <= line_active && depth_count != running_length;
@@ -157,25 +160,27 @@ module wb_line_control (
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      pending_valid    <= 1'b0;
-      pending_set      <= 1'b0;
-      pending_too_deep <= 1'b0;
-      pending_base     <= '0;
-      pending_length   <= '0;
-      pending_mask     <= '0;
-      pending_shift    <= '0;
-      pending_need     <= '0;
-      pending_owed     <= '0;
+      pending_valid        <= 1'b0;
+      pending_set          <= 1'b0;
+      pending_too_deep     <= 1'b0;
+      pending_base         <= '0;
+      pending_length       <= '0;
+      pending_empty_marker <= 1'b0;
+      pending_mask         <= '0;
+      pending_shift        <= '0;
+      pending_need         <= '0;
+      pending_owed         <= '0;
     end else if (accept) begin
-      pending_valid    <= 1'b1;
-      pending_set      <= line_start_set;
-      pending_too_deep <= line_start_largest > 9'd495;
-      pending_base     <= line_start_base;
-      pending_length   <= line_length;
-      pending_mask     <= channel_mask;
-      pending_shift    <= output_shift;
-      pending_need     <= line_start_base + 16'(line_start_largest);
-      pending_owed     <= '0;
+      pending_valid        <= 1'b1;
+      pending_set          <= line_start_set;
+      pending_too_deep     <= line_start_largest > 9'd495;
+      pending_base         <= line_start_base;
+      pending_length       <= line_length;
+      pending_empty_marker <= empty_marker;
+      pending_mask         <= channel_mask;
+      pending_shift        <= output_shift;
+      pending_need         <= line_start_base + 16'(line_start_largest);
+      pending_owed         <= '0;
     end else if (consume) begin
       pending_valid <= 1'b0;
     end else if (line_start && pending_owed != 8'hff) begin
diff --git a/tests/cases/output_shift.expect b/tests/cases/output_shift.expect
index 2de51f1..b90b07d 100644
--- a/tests/cases/output_shift.expect
+++ b/tests/cases/output_shift.expect
@@ -1072,4 +1072,393 @@
 1 3fdc0 4 20 30 0
 1 fff00 4 20 31 0
 3 00000 4 -1 -1 0
+1 ffa81 5 21 0 0
+1 ffaa1 5 21 1 0
+1 ffac1 5 21 2 0
+1 ffae1 5 21 3 0
+1 ffb01 5 21 4 0
+1 ffb21 5 21 5 0
+1 ffb41 5 21 6 0
+1 ffb61 5 21 7 0
+1 ffb81 5 21 8 0
+1 ffba1 5 21 9 0
+1 ffbc1 5 21 10 0
+1 ffbe1 5 21 11 0
+1 ffc01 5 21 12 0
+1 ffc21 5 21 13 0
+1 ffc41 5 21 14 0
+1 ffc61 5 21 15 0
+1 ffc81 5 21 16 0
+1 ffca1 5 21 17 0
+1 ffcc1 5 21 18 0
+1 ffce1 5 21 19 0
+1 ffd01 5 21 20 0
+1 ffd21 5 21 21 0
+1 ffd41 5 21 22 0
+1 ffd61 5 21 23 0
+1 ffd81 5 21 24 0
+1 ffda1 5 21 25 0
+1 ffdc1 5 21 26 0
+1 ffde1 5 21 27 0
+1 ffe01 5 21 28 0
+1 ffe20 5 21 29 0
+1 ffe40 5 21 30 0
+1 ffe60 5 21 31 0
+1 ffe80 5 21 32 0
+1 ffea0 5 21 33 0
+1 ffec0 5 21 34 0
+1 ffee0 5 21 35 0
+1 fff00 5 21 36 0
+1 fff20 5 21 37 0
+1 fff40 5 21 38 0
+1 fff60 5 21 39 0
+1 fff80 5 21 40 0
+1 fffa0 5 21 41 0
+1 fffc0 5 21 42 0
+1 fffe0 5 21 43 0
+1 00000 5 21 44 0
+1 00020 5 21 45 0
+1 00040 5 21 46 0
+1 00060 5 21 47 0
+1 00080 5 21 48 0
+1 000a0 5 21 49 0
+1 000c0 5 21 50 0
+1 000e0 5 21 51 0
+1 00100 5 21 52 0
+1 00120 5 21 53 0
+1 00140 5 21 54 0
+1 00160 5 21 55 0
+1 00180 5 21 56 0
+1 001a0 5 21 57 0
+1 001c0 5 21 58 0
+1 001e0 5 21 59 0
+1 00200 5 21 60 0
+1 0021f 5 21 61 0
+1 0023f 5 21 62 0
+1 0025f 5 21 63 0
+2 00000 5 22 -1 0
+1 00cfd 5 23 0 0
+1 00d7d 5 23 1 0
+1 00dfd 5 23 2 0
+1 00e7c 5 23 3 0
+1 01bf9 5 25 0 0
+1 01c79 5 25 1 0
+1 01cf9 5 25 2 0
+1 01d79 5 25 3 0
+1 ffde1 5 26 0 0
+1 ffdf1 5 26 1 0
+1 ffe01 5 26 2 0
+1 ffe10 5 26 3 0
+1 ffe20 5 26 4 0
+1 ffe30 5 26 5 0
+1 ffe40 5 26 6 0
+1 ffe50 5 26 7 0
+1 ffe60 5 26 8 0
+1 ffe70 5 26 9 0
+1 ffe80 5 26 10 0
+1 ffe90 5 26 11 0
+1 ffea0 5 26 12 0
+1 ffeb0 5 26 13 0
+1 ffec0 5 26 14 0
+1 ffed0 5 26 15 0
+1 ffee0 5 26 16 0
+1 ffef0 5 26 17 0
+1 fff00 5 26 18 0
+1 fff10 5 26 19 0
+1 fff20 5 26 20 0
+1 fff30 5 26 21 0
+1 fff40 5 26 22 0
+1 fff50 5 26 23 0
+1 fff60 5 26 24 0
+1 fff70 5 26 25 0
+1 fff80 5 26 26 0
+1 fff90 5 26 27 0
+1 fffa0 5 26 28 0
+1 fffb0 5 26 29 0
+1 fffc0 5 26 30 0
+1 fffd0 5 26 31 0
+1 fffe0 5 26 32 0
+1 ffff0 5 26 33 0
+1 00000 5 26 34 0
+1 00010 5 26 35 0
+1 00020 5 26 36 0
+1 00030 5 26 37 0
+1 00040 5 26 38 0
+1 00050 5 26 39 0
+1 00060 5 26 40 0
+1 00070 5 26 41 0
+1 00080 5 26 42 0
+1 00090 5 26 43 0
+1 000a0 5 26 44 0
+1 000b0 5 26 45 0
+1 000c0 5 26 46 0
+1 000d0 5 26 47 0
+1 000e0 5 26 48 0
+1 000f0 5 26 49 0
+1 00100 5 26 50 0
+1 00110 5 26 51 0
+1 00120 5 26 52 0
+1 00130 5 26 53 0
+1 00140 5 26 54 0
+1 00150 5 26 55 0
+1 00160 5 26 56 0
+1 00170 5 26 57 0
+1 00180 5 26 58 0
+1 00190 5 26 59 0
+1 001a0 5 26 60 0
+1 001b0 5 26 61 0
+1 001c0 5 26 62 0
+1 001d0 5 26 63 0
+1 001e0 5 26 64 0
+1 001f0 5 26 65 0
+1 00200 5 26 66 0
+1 0020f 5 26 67 0
+1 0021f 5 26 68 0
+1 0022f 5 26 69 0
+1 0023f 5 26 70 0
+1 0024f 5 26 71 0
+1 0025f 5 26 72 0
+1 0026f 5 26 73 0
+1 0027f 5 26 74 0
+1 0028f 5 26 75 0
+1 0029f 5 26 76 0
+1 002af 5 26 77 0
+1 002bf 5 26 78 0
+1 002cf 5 26 79 0
+1 002df 5 26 80 0
+1 002ef 5 26 81 0
+1 002ff 5 26 82 0
+1 0030f 5 26 83 0
+1 0031f 5 26 84 0
+1 0032f 5 26 85 0
+1 0033f 5 26 86 0
+1 0034f 5 26 87 0
+1 0035f 5 26 88 0
+1 0036f 5 26 89 0
+1 0037f 5 26 90 0
+1 0038f 5 26 91 0
+1 0039f 5 26 92 0
+1 003af 5 26 93 0
+1 003bf 5 26 94 0
+1 003cf 5 26 95 0
+2 00000 5 27 -1 0
+2 00000 5 -1 -1 0
+2 00000 5 -1 -1 0
+2 00000 5 30 -1 0
+2 00000 5 31 -1 0
+2 00000 5 32 -1 0
+1 ff802 5 33 0 0
+1 ff842 5 33 1 0
+1 ff882 5 33 2 0
+1 ff8c2 5 33 3 0
+1 ff802 5 34 0 0
+1 ff842 5 34 1 0
+1 ff882 5 34 2 0
+1 ff8c2 5 34 3 0
+1 ffd41 5 35 0 0
+1 ffd61 5 35 1 0
+1 ffd81 5 35 2 0
+1 ffda1 5 35 3 0
+1 ffdc1 5 35 4 0
+1 ffde1 5 35 5 0
+1 ffe01 5 35 6 0
+1 ffe20 5 35 7 0
+1 ffe40 5 35 8 0
+1 ffe60 5 35 9 0
+1 ffe80 5 35 10 0
+1 ffea0 5 35 11 0
+1 ffec0 5 35 12 0
+1 ffee0 5 35 13 0
+1 fff00 5 35 14 0
+1 fff20 5 35 15 0
+1 fff40 5 35 16 0
+1 fff60 5 35 17 0
+1 fff80 5 35 18 0
+1 fffa0 5 35 19 0
+1 fffc0 5 35 20 0
+1 fffe0 5 35 21 0
+1 00000 5 35 22 0
+1 00020 5 35 23 0
+1 00040 5 35 24 0
+1 00060 5 35 25 0
+1 00080 5 35 26 0
+1 000a0 5 35 27 0
+1 000c0 5 35 28 0
+1 000e0 5 35 29 0
+1 00100 5 35 30 0
+1 00120 5 35 31 0
+1 00140 5 35 32 0
+1 00160 5 35 33 0
+1 00180 5 35 34 0
+1 001a0 5 35 35 0
+1 001c0 5 35 36 0
+1 001e0 5 35 37 0
+1 00200 5 35 38 0
+1 0021f 5 35 39 0
+1 0023f 5 35 40 0
+1 0025f 5 35 41 0
+1 0027f 5 35 42 0
+1 0029f 5 35 43 0
+1 002bf 5 35 44 0
+1 002df 5 35 45 0
+1 002ff 5 35 46 0
+1 0031f 5 35 47 0
+1 0033f 5 35 48 0
+1 0035f 5 35 49 0
+1 0037f 5 35 50 0
+1 0039f 5 35 51 0
+1 003bf 5 35 52 0
+1 003df 5 35 53 0
+1 003ff 5 35 54 0
+1 0041f 5 35 55 0
+1 0043f 5 35 56 0
+1 0045f 5 35 57 0
+1 0047f 5 35 58 0
+1 0049f 5 35 59 0
+1 004bf 5 35 60 0
+1 004df 5 35 61 0
+1 004ff 5 35 62 0
+1 0051f 5 35 63 0
+2 00000 5 36 -1 0
+1 fff80 5 37 0 0
+1 fffa0 5 37 1 0
+1 fffc0 5 37 2 0
+1 fffe0 5 37 3 0
+1 ffa02 5 38 0 0
+1 ffa81 5 38 1 0
+1 ffb01 5 38 2 0
+1 ffb81 5 38 3 0
+1 ffc01 5 38 4 0
+1 ffc81 5 38 5 0
+1 ffd01 5 38 6 0
+1 ffd81 5 38 7 0
+1 ffe01 5 38 8 0
+1 ffe80 5 38 9 0
+1 fff00 5 38 10 0
+1 fff80 5 38 11 0
+1 00000 5 38 12 0
+1 00080 5 38 13 0
+1 00100 5 38 14 0
+1 00180 5 38 15 0
+1 00200 5 38 16 0
+1 0027f 5 38 17 0
+1 002ff 5 38 18 0
+1 0037f 5 38 19 0
+1 003ff 5 38 20 0
+1 0047f 5 38 21 0
+1 004ff 5 38 22 0
+1 0057f 5 38 23 0
+1 005ff 5 38 24 0
+1 0067e 5 38 25 0
+1 006fe 5 38 26 0
+1 0077e 5 38 27 0
+1 007fe 5 38 28 0
+1 0087e 5 38 29 0
+1 008fe 5 38 30 0
+1 0097e 5 38 31 0
+1 009fe 5 38 32 0
+1 00a7d 5 38 33 0
+1 00afd 5 38 34 0
+1 00b7d 5 38 35 0
+1 00bfd 5 38 36 0
+1 00c7d 5 38 37 0
+1 00cfd 5 38 38 0
+1 00d7d 5 38 39 0
+1 00dfd 5 38 40 0
+1 00e7c 5 38 41 0
+1 00efc 5 38 42 0
+1 00f7c 5 38 43 0
+1 00ffc 5 38 44 0
+1 0107c 5 38 45 0
+1 010fc 5 38 46 0
+1 0117c 5 38 47 0
+1 011fc 5 38 48 0
+1 0127b 5 38 49 0
+1 012fb 5 38 50 0
+1 0137b 5 38 51 0
+1 013fb 5 38 52 0
+1 0147b 5 38 53 0
+1 014fb 5 38 54 0
+1 0157b 5 38 55 0
+1 015fb 5 38 56 0
+1 0167a 5 38 57 0
+1 016fa 5 38 58 0
+1 0177a 5 38 59 0
+1 017fa 5 38 60 0
+1 0187a 5 38 61 0
+1 018fa 5 38 62 0
+1 0197a 5 38 63 0
+1 002ff 5 40 0 0
+1 0037f 5 40 1 0
+1 003ff 5 40 2 0
+1 0047f 5 40 3 0
+2 00000 5 42 -1 0
+1 002ff 5 43 0 0
+1 0037f 5 43 1 0
+1 003ff 5 43 2 0
+1 0047f 5 43 3 0
 3 00000 5 -1 -1 0
+1 fff00 6 44 0 0
+1 fff80 6 44 1 0
+1 00000 6 44 2 0
+1 00080 6 44 3 0
+1 00100 6 44 4 0
+1 00180 6 44 5 0
+1 00200 6 44 6 0
+1 0027f 6 44 7 0
+1 002ff 6 44 8 0
+1 0037f 6 44 9 0
+1 003ff 6 44 10 0
+1 0047f 6 44 11 0
+1 004ff 6 44 12 0
+1 0057f 6 44 13 0
+1 005ff 6 44 14 0
+1 0067e 6 44 15 0
+1 006fe 6 44 16 0
+1 0077e 6 44 17 0
+1 007fe 6 44 18 0
+1 0087e 6 44 19 0
+1 008fe 6 44 20 0
+1 0097e 6 44 21 0
+1 009fe 6 44 22 0
+1 00a7d 6 44 23 0
+1 00afd 6 44 24 0
+1 00b7d 6 44 25 0
+1 00bfd 6 44 26 0
+1 00c7d 6 44 27 0
+1 00cfd 6 44 28 0
+1 00d7d 6 44 29 0
+1 00dfd 6 44 30 0
+1 00e7c 6 44 31 0
+1 00efc 6 44 32 0
+1 00f7c 6 44 33 0
+1 00ffc 6 44 34 0
+1 0107c 6 44 35 0
+1 010fc 6 44 36 0
+1 0117c 6 44 37 0
+1 011fc 6 44 38 0
+1 0127b 6 44 39 0
+1 012fb 6 44 40 0
+1 0137b 6 44 41 0
+1 013fb 6 44 42 0
+1 0147b 6 44 43 0
+1 014fb 6 44 44 0
+1 0157b 6 44 45 0
+1 015fb 6 44 46 0
+1 0167a 6 44 47 0
+1 016fa 6 44 48 0
+1 0177a 6 44 49 0
+1 017fa 6 44 50 0
+1 0187a 6 44 51 0
+1 018fa 6 44 52 0
+1 0197a 6 44 53 0
+1 019fa 6 44 54 0
+1 01a79 6 44 55 0
+1 01af9 6 44 56 0
+3 00000 6 -1 -1 1
+1 08e2c 7 47 0 0
+1 04f8c 7 47 1 0
+1 0c71e 7 47 2 0
+1 d3982 7 47 3 0
+3 00000 7 -1 -1 0
+3 00000 8 -1 -1 0
diff --git a/tests/cases/output_shift.ops b/tests/cases/output_shift.ops
index 9f96db2..c574a48 100644
--- a/tests/cases/output_shift.ops
+++ b/tests/cases/output_shift.ops
@@ -11,11 +11,16 @@
 7 146081407 3 0 0 0
 2 146081408 146281408 0 0 0
 6 177323135 4 0 0 0
-10 178323136 5 0 0 0
+6 214750719 5 0 0 0
+7 217153815 6 0 0 0
+2 217153816 217353816 0 0 0
+6 224464151 7 0 0 0
+10 225464152 8 0 0 0
 3 692522 33 256 0 200000000
 3 11359530 545 256 0 300000100
 3 146384684 7026 256 0 200000200
 3 157051692 7538 256 0 300000300
+3 217449458 10437 24 0 400
 4 811000 20 7 200009400000100 0
 4 1131000 28 7 20001fff8fff800 0
 4 1451000 36 7 20040140003ff00 0
@@ -377,3 +382,59 @@
 4 172371000 4309 4 106000200000000 0
 4 172571000 4314 4 1013c3c00000000 0
 4 172771000 4319 5 380000064000000 0
+4 177331000 4433 4 101000100000000 0
+4 177531000 4438 4 100004000000000 0
+4 177731000 4443 4 106000100000000 0
+4 177931000 4448 5 380000114000000 0
+4 178171000 4454 4 106000200000000 0
+4 178371000 4459 4 100800000000000 0
+4 179371000 4484 5 380000164000000 0
+4 179611000 4490 4 106000300000000 0
+4 179811000 4495 4 100000400000000 0
+4 181611000 4540 5 38000015a000000 0
+4 181851000 4546 4 100000000000000 0
+4 183051000 4576 5 38000016e000000 0
+4 183291000 4582 4 100000400000000 0
+4 184491000 4612 5 380000178000000 0
+4 184731000 4618 4 100006000000000 0
+4 184931000 4623 4 106000000000000 0
+4 185931000 4648 5 38000011e000000 0
+4 186171000 4654 4 100800000000000 0
+4 187371000 4684 5 380000182000000 0
+4 187611000 4690 5 38000018c000000 0
+4 187851000 4696 5 380000196000000 0
+4 188091000 4702 4 106000200000000 0
+4 190731000 4768 5 381f00128000000 0
+4 192211000 4805 5 38000000f000000 0
+4 192451000 4811 4 100800400000000 0
+4 193651000 4841 5 381f00128000000 0
+4 195131000 4878 5 3800001a0000000 0
+4 195371000 4884 4 100000400000000 0
+4 196571000 4914 5 3800001a0000000 0
+4 196811000 4920 4 100004000000000 0
+4 197011000 4925 4 106000100000000 0
+4 198011000 4950 5 3800001aa000000 0
+4 198251000 4956 4 100800000000000 0
+4 199411000 4985 5 38000010a000000 0
+4 199651000 4991 4 100000400000000 0
+4 201691000 5042 5 38000013c000000 0
+4 201931000 5048 4 100004000000000 0
+4 202131000 5053 4 106000300000000 0
+4 203171000 5079 5 3800001b4000000 0
+4 203411000 5085 4 100000000000000 0
+4 204571000 5114 5 38000010c000000 0
+4 204811000 5120 4 100800400000000 0
+4 206851000 5171 5 380000146000000 0
+4 207091000 5177 4 100600000000000 0
+4 208291000 5207 5 380000110000000 0
+4 208531000 5213 4 100e00000000000 0
+4 209731000 5243 5 380000112000000 0
+4 209971000 5249 4 100600400000000 0
+4 211171000 5279 5 380000146000000 0
+4 214771000 5369 4 100804000000000 0
+4 214971000 5374 5 3800001be000000 0
+4 215211000 5380 4 100800000000000 0
+4 216371000 5409 5 38000010e000000 0
+4 219451000 5486 5 380000002000000 0
+4 219691000 5492 4 100000400000000 0
+4 220891000 5522 5 380000004000000 0
diff --git a/tests/generate_cases.py b/tests/generate_cases.py
index ae8ee52..e37f317 100644
--- a/tests/generate_cases.py
+++ b/tests/generate_cases.py
@@ -609,6 +609,7 @@ RAMP_SETS = 256
 RAMP_DELAY = HOLD_DELAY + EXTREME_SETS
 HOLDER_WEIGHTS = [1023] * 8 + [1, 2, 4, 8]
 FULL_WEIGHT = 1023
+EMPTY_MARKER = 1 << beam.EMPTY_MARKER_BIT
 LIMIT_WINDOWS = [(1, 1, 0x3FFF), (1, -1, 0), (2, 1, 0x0A5A), (2, -1, 0), (3, 1, 0x1555), (3, -1, 0)]
 
 
@@ -828,6 +829,124 @@ def case_output_shift():
     edge = case.packets(edge, [mask_write(0x3C3C)])
     edge = start(edge, 1, 0, 100)
     t = settle_sync(case, case.cmd.slot_time(edge))
+
+    # Empty-line marker: channel 0 of set 1 alone over the ramp sets, so that
+    # every depth of a line gives its own value
+    copied = {}
+    length_now = 32
+    marked_first = line_count
+
+    def write_length(edge, value):
+        nonlocal length_now
+        length_now = value
+        return case.packet(edge, length_write(value))
+
+    def marked_start(edge, base, largest=0):
+        copied[line_count] = length_now
+        return start(edge, 1, largest, base)
+
+    def after_decision(edge, line):
+        """First packet edge after `line` has begun or been dropped under every timing."""
+        chips = case.run_chips(case.cmd.slot_time(edge) + 40 * US)
+        decided = [chip.lines[line].decided if line in chip.lines else -1 for chip in chips.values()]
+        if min(decided) < 0:
+            raise CaseError(f"output_shift: line {line} is not decided within 40 us")
+        return max(edge, edge_at(case, max(decided) + frame))
+
+    # A at shift 1, E1 empty and marked, ready before A's last depth, then B at shift 3
+    ramp = EXTREME_SETS
+    edge = case.packets(edge_at(case, t), [mask_write(0x0001)])
+    edge = write_length(edge, 64)
+    edge = write_shift(edge, 1)
+    line_a = line_count
+    edge = marked_start(edge, ramp + 20)
+    edge = write_shift(edge, 2)
+    edge = write_length(edge, EMPTY_MARKER)
+    edge = marked_start(after_begin(edge, line_a), ramp + 100)
+    edge = write_shift(edge, 3)
+    edge = write_length(edge, 4)
+    line_b = line_count
+    edge = marked_start(after_decision(edge, line_a + 1), ramp + 90)
+
+    # Z of length 0 with bit 15 clear gives no frame between B and C
+    edge = write_length(edge, 0)
+    edge = marked_start(after_decision(edge, line_b), ramp + 110)
+    edge = write_length(edge, 4)
+    edge = marked_start(after_decision(edge, line_b + 1), ramp + 120)
+
+    # D runs while E2 is pending and two line starts are turned away
+    edge = write_length(edge, 96)
+    edge = write_shift(edge, 0)
+    line_d = line_count
+    edge = marked_start(after_decision(edge, line_b + 2), ramp + 30)
+    edge = write_length(edge, EMPTY_MARKER)
+    edge = marked_start(after_begin(edge, line_d), ramp + 130)
+    edge = marked_start(edge, ramp + 140)
+    edge = marked_start(edge, ramp + 150)
+
+    # Lines that the window drops: empty ones above the largest delay and too
+    # far behind, and one of length 4, all with bit 15 set
+    edge = write_shift(edge, 2)
+    newest = EXTREME_SETS + RAMP_SETS - 1
+    edge = marked_start(after_decision(edge, line_d + 1), ramp + 40, largest=496)
+    edge = marked_start(after_decision(edge, line_d + 4), newest - 496)
+    edge = write_length(edge, EMPTY_MARKER | 4)
+    edge = marked_start(after_decision(edge, line_d + 5), ramp + 40, largest=496)
+
+    # F and G read the same sets, F with bit 15 set and G without
+    edge = marked_start(after_decision(edge, line_d + 6), ramp + 160)
+    edge = write_length(edge, 4)
+    edge = marked_start(after_decision(edge, line_d + 7), ramp + 160)
+
+    # H runs while E3 is pending, and clearing bit 15 then leaves E3 its marker
+    edge = write_length(edge, 64)
+    edge = write_shift(edge, 1)
+    line_h = line_count
+    edge = marked_start(after_decision(edge, line_d + 8), ramp + 170)
+    edge = write_length(edge, EMPTY_MARKER)
+    edge = marked_start(after_begin(edge, line_h), ramp + 10)
+    edge = write_length(edge, 4)
+    edge = marked_start(after_decision(edge, line_h + 1), ramp + 60)
+
+    # J runs while Z2 is pending, and setting bit 15 then gives Z2 no frame
+    edge = write_length(edge, 64)
+    edge = write_shift(edge, 3)
+    line_j = line_count
+    edge = marked_start(after_decision(edge, line_h + 2), ramp + 180)
+    edge = write_length(edge, 0)
+    edge = marked_start(after_begin(edge, line_j), ramp + 12)
+    edge = write_length(edge, EMPTY_MARKER | 4)
+    edge = marked_start(after_decision(edge, line_j + 1), ramp + 70)
+
+    # Bits 14:13 set in an empty line without and with bit 15, then in a line
+    # that reads the same sets as K
+    for value, base in ((0x6000, ramp + 16), (0xE000, ramp + 18), (0x6004, ramp + 70)):
+        edge = write_length(edge, value)
+        edge = marked_start(after_decision(edge, line_count - 1), base)
+    t = settle_sync(case, case.cmd.slot_time(edge))
+
+    # Reset in the middle of R, which has bit 15 set, with E4 pending behind it
+    edge = write_length(edge_at(case, t), EMPTY_MARKER | 64)
+    line_r = line_count
+    edge = marked_start(edge, ramp + 190)
+    edge = write_length(edge, EMPTY_MARKER)
+    edge = marked_start(after_begin(edge, line_r), ramp + 14)
+    frames = case.frames_so_far(case.cmd.slot_time(edge) + 20 * US)
+    fall = next(f.time for f in frames if f.line == line_r and f.depth == 56) + 3 * NS
+    if fall <= case.cmd.slot_time(edge - 2) + SLOW.packet_delay * case.core.period:
+        raise CaseError("output_shift: the reset comes before E4 is taken")
+    case.reset(fall, fall + 200 * NS)
+    shift_now = 0
+    length_now = beam.LINE_LENGTH_RESET
+
+    # After the reset an empty line on the reset registers gives no frame
+    case.adc_sets(case.adc_free, 24)
+    t = case.adc.slot_time(case.adc_free) + 1 * US
+    line_reset = line_count
+    edge = marked_start(edge_at(case, t), 2)
+    edge = write_length(edge, 4)
+    edge = marked_start(after_decision(edge, line_reset), 4)
+    t = settle_sync(case, case.cmd.slot_time(edge))
     case.end(t + 1 * US)
 
     # Show that the case holds every item it is meant to cover
@@ -947,6 +1066,114 @@ def case_output_shift():
         if failures:
             raise CaseError("output_shift: " + "; ".join(failures))
     case.checks.append(coverage)
+
+    # Show that the marker part holds every item it is meant to cover
+    def marker_coverage(segments):
+        chips = case.run_chips(case.end_time)
+        cut = [boundary.time for boundary, _, _ in segments if boundary.kind == "cut"][-1]
+        labels = {
+            "quiet": ("empty, bit 15 clear, no frame", "line {}"),
+            "marked": ("empty, bit 15 set, one marker in order", "line {}"),
+            "owed": ("markers owed behind an empty line", "line {} then {} owed"),
+            "handover": ("marker right after a last depth", "line {} between shifts {} and {}"),
+            "window_empty": ("empty, bit 15 set, dropped by the window", "line {} ({})"),
+            "window_length": ("length 4, bit 15 set, dropped by the window", "line {} ({})"),
+            "same": ("length 4, bit 15 set, samples as without", "line {} as line {}"),
+            "upper": ("bits 14:13 set", "{:04x} gives {}"),
+            "kept": ("write to 0x00 while a line is pending", "line {} with bit 15 {} gives {}"),
+            "reset": ("reset inside a line with bit 15 set", "line {}"),
+            "after_reset": ("empty line on the reset registers, no frame", "line {}"),
+        }
+
+        def classify(chip):
+            frames = chip.frames
+            items = {key: [] for key in labels}
+            for number in range(marked_first, line_count):
+                line = chip.lines.get(number)
+                if line is None:
+                    continue
+                own = [i for i, f in enumerate(frames) if f.line == number]
+
+                # Empty lines that begin give nothing
+                if line.decision == "begun" and line.length == 0:
+                    if not own and not line.empty_marker and not line.owed:
+                        items["quiet"].append(number)
+
+                # One marker, then the owed ones, between earlier and later lines' samples
+                elif line.decision in ("empty", "window") and len(own) == 1 and frames[own[0]].kind == "marker":
+                    index = own[0]
+                    owed = frames[index + 1:index + 1 + line.owed]
+                    before = [f.line for f in frames[:index] if f.kind == "sample"]
+                    after = next(f for f in frames[index + 1:] if f.kind == "sample")
+                    if any(f.kind != "marker" or f.line != -1 for f in owed):
+                        continue
+                    if any(n > number for n in before) or after.line < number:
+                        continue
+                    if line.decision == "empty":
+                        items["marked"].append(number)
+                        if line.owed:
+                            items["owed"].append((number, line.owed))
+                        previous = frames[index - 1]
+                        if (previous.kind == "sample" and frames[index].time - previous.time == frame
+                                and previous.shift != after.shift):
+                            items["handover"].append((number, previous.shift, after.shift))
+                    elif line.empty_marker:
+                        reason = "delay" if line.largest_delay > beam.LARGEST_DELAY_LIMIT else "lag"
+                        items["window_length" if line.length else "window_empty"].append((number, reason))
+
+                # A line with a length and bit 15 set against a later one without
+                elif line.decision == "begun" and line.empty_marker and line.length:
+                    key = (line.base, line.length, line.shift, line.table_set)
+                    twin = next((other for other in chip.lines.values()
+                                 if other.number > number and other.decision == "begun" and not other.empty_marker
+                                 and (other.base, other.length, other.shift, other.table_set) == key), None)
+                    ys = [frames[i].y for i in own]
+                    if twin and len(ys) == line.length and ys == [f.y for f in frames if f.line == twin.number]:
+                        items["same"].append((number, twin.number))
+                if copied[number] & 0x6000:
+                    outcome = "a marker" if line.decision == "empty" else f"{len(own)} samples"
+                    items["upper"].append((copied[number], outcome))
+
+            # Writes to 0x00 that change bit 15 against a pending line's copy
+            for write in chip.length_writes:
+                pending = chip.lines.get(write.pending)
+                if pending and pending.number >= marked_first and write.empty_marker != pending.empty_marker:
+                    result = "a marker" if pending.decision == "empty" else "no frame"
+                    items["kept"].append((pending.number, "cleared" if pending.empty_marker else "set", result))
+
+            # R is cut inside the line, and the line after the reset sees bit 15 at 0
+            cut_line = chip.lines[line_r]
+            depths = [f for f in frames if f.line == line_r and f.time < cut]
+            if cut_line.empty_marker and 0 < len(depths) < cut_line.length:
+                items["reset"].append(line_r)
+            if line_reset in items["quiet"]:
+                items["after_reset"].append(line_reset)
+            return items
+
+        # Report what both timings agree on
+        found = [classify(chip) for chip in chips.values()]
+        agreed = {key: [value for value in found[0][key] if value in found[1][key]] for key in labels}
+        for key, (label, text) in labels.items():
+            shown = ", ".join(text.format(*v) if isinstance(v, tuple) else text.format(v) for v in agreed[key])
+            print(f"generate: output_shift: {label}: {shown or 'none'}")
+        wanted = {
+            "quiet": len(agreed["quiet"]) >= 3,
+            "marked": len(agreed["marked"]) >= 4,
+            "owed": any(owed >= 2 for _, owed in agreed["owed"]),
+            "handover": bool(agreed["handover"]),
+            "window_empty": {reason for _, reason in agreed["window_empty"]} == {"delay", "lag"},
+            "window_length": bool(agreed["window_length"]),
+            "same": len(agreed["same"]) >= 2,
+            "upper": {outcome for _, outcome in agreed["upper"]} == {"0 samples", "a marker", "4 samples"},
+            "kept": {(change, result) for _, change, result in agreed["kept"]}
+                    == {("cleared", "a marker"), ("set", "no frame")},
+            "reset": bool(agreed["reset"]),
+            "after_reset": bool(agreed["after_reset"]),
+        }
+        missing = [labels[key][0] for key, met in wanted.items() if not met]
+        if missing:
+            raise CaseError("output_shift: the case misses " + "; ".join(missing))
+    case.checks.append(marker_coverage)
     return case
 
 
diff --git a/tests/model/test_empty_marker.py b/tests/model/test_empty_marker.py
new file mode 100644
index 0000000..97901dd
--- /dev/null
+++ b/tests/model/test_empty_marker.py
@@ -0,0 +1,181 @@
+# Empty-line marker tests
+
+import pytest
+
+from model import FAST, SLOW, Chip, Reset, beam
+from tests.model.test_chip import ADC, CMD, Bench, channel_zero_tables
+
+MARKER = 1 << beam.EMPTY_MARKER_BIT
+TIMINGS = (FAST, SLOW)
+
+
+def length_write(value):
+    return beam.register_write(beam.LINE_LENGTH_ADDRESS, value)
+
+
+def loaded_bench(length=2, sets=8):
+    """Channel 0 alone at weight 1, with sets whose channel 0 sample is 64 times the set number."""
+    bench = Bench()
+    bench.send(*channel_zero_tables(), length_write(length), beam.register_write(beam.CHANNEL_MASK_ADDRESS, 1))
+    bench.sets([[64 * n] + [0] * 15 for n in range(sets)])
+    bench.wait(2_000)
+    return bench
+
+
+def outputs(bench, timing):
+    return [(f.kind, f.y) for f in Chip(bench.stimulus, timing).run()]
+
+
+def samples(*values):
+    return [("sample", y) for y in values]
+
+
+def held_line(bench, base=1, largest=8):
+    """Send a line that waits for sets written only after the following packets."""
+    bench.send(beam.line_start(0, largest, base))
+    bench.wait(2_000)
+
+
+def test_marker_bit_and_length_share_one_write():
+    bench = loaded_bench()
+    bench.send(length_write(0xFFFF), length_write(0x7FFF), length_write(0x8000))
+    chip = Chip(bench.stimulus, FAST)
+    chip.run()
+    assert [(w.length, w.empty_marker) for w in chip.length_writes] == [(2, 0), (0x1FFF, 1), (0x1FFF, 0), (0, 1)]
+
+
+def test_empty_line_without_marker_gives_no_frame():
+    bench = loaded_bench()
+    bench.send(beam.line_start(0, 0, 1))
+    bench.wait(2_000)
+    bench.send(length_write(0), beam.line_start(0, 0, 2))
+    bench.wait(2_000)
+    bench.send(length_write(2), beam.line_start(0, 0, 3))
+    for timing in TIMINGS:
+        assert outputs(bench, timing) == samples(1, 2, 3, 4)
+
+
+def test_empty_marked_line_gives_one_marker_between_its_neighbours():
+    bench = loaded_bench()
+    bench.send(beam.line_start(0, 0, 1))
+    bench.wait(2_000)
+    bench.send(length_write(MARKER), beam.line_start(0, 0, 2))
+    bench.wait(2_000)
+    bench.send(length_write(2), beam.line_start(0, 0, 3))
+    for timing in TIMINGS:
+        chip = Chip(bench.stimulus, timing)
+        frames = chip.run()
+        assert [(f.kind, f.y) for f in frames] == samples(1, 2) + [("marker", 0)] + samples(3, 4)
+        assert frames[2].line == 1 and chip.lines[1].decision == "empty"
+
+
+def test_empty_marked_line_follows_the_last_depth_without_an_idle_frame():
+    bench = loaded_bench(length=60, sets=200)
+    bench.send(beam.line_start(0, 0, 10))
+    bench.wait(1_400)
+    bench.send(length_write(MARKER), beam.line_start(0, 0, 100))
+    for timing in TIMINGS:
+        frames = Chip(bench.stimulus, timing).run()
+        assert [f.kind for f in frames] == ["sample"] * 60 + ["marker"]
+        assert frames[-1].time - frames[-2].time == 4 * bench.stimulus.core.period
+
+
+def test_owed_markers_follow_the_empty_marked_line():
+    bench = loaded_bench()
+    held_line(bench)
+    bench.send(length_write(MARKER), beam.line_start(0, 0, 2), beam.line_start(0, 0, 3),
+               beam.line_start(0, 0, 4))
+    bench.sets_after_packets(3_000)
+    bench.sets([[64 * n] + [0] * 15 for n in range(8, 12)])
+    for timing in TIMINGS:
+        frames = Chip(bench.stimulus, timing).run()
+        assert [(f.kind, f.y) for f in frames] == samples(1, 2) + [("marker", 0)] * 3
+        assert [f.line for f in frames[2:]] == [1, -1, -1]
+
+
+@pytest.mark.parametrize("length", [0, MARKER, MARKER | 2, 2])
+@pytest.mark.parametrize("largest, base", [(496, 2), (0, 0xFFFF)])
+def test_window_drop_gives_one_marker_whatever_the_marker_bit(length, largest, base):
+    bench = loaded_bench()
+    bench.send(length_write(length), beam.line_start(0, largest, base))
+    bench.wait(2_000)
+    bench.send(length_write(2), beam.line_start(0, 0, 3))
+    for timing in TIMINGS:
+        chip = Chip(bench.stimulus, timing)
+        assert [(f.kind, f.y) for f in chip.run()] == [("marker", 0)] + samples(3, 4)
+        assert chip.lines[0].decision == "window"
+
+
+def test_marker_bit_leaves_a_line_with_a_length_unchanged():
+    plain = loaded_bench(length=3)
+    marked = loaded_bench(length=MARKER | 3)
+    for bench in (plain, marked):
+        bench.send(beam.line_start(0, 0, 2))
+    for timing in TIMINGS:
+        assert outputs(marked, timing) == outputs(plain, timing) == samples(2, 3, 4)
+
+
+@pytest.mark.parametrize("copied, written, marker", [(MARKER, 0, True), (MARKER, 2, True),
+                                                     (0, MARKER, False), (0, MARKER | 2, False)])
+def test_pending_line_keeps_its_copy_of_the_marker_bit(copied, written, marker):
+    bench = loaded_bench()
+    held_line(bench)
+    bench.send(length_write(copied), beam.line_start(0, 0, 2), length_write(written))
+    bench.sets_after_packets(3_000)
+    bench.sets([[64 * n] + [0] * 15 for n in range(8, 12)])
+    for timing in TIMINGS:
+        chip = Chip(bench.stimulus, timing)
+        frames = chip.run()
+        assert [(f.kind, f.y) for f in frames] == samples(1, 2) + ([("marker", 0)] if marker else [])
+        assert [w.pending for w in chip.length_writes] == [None, None, 1]
+
+
+@pytest.mark.parametrize("value, frames", [(0x6000, []), (0x2000, []), (0x4000, []),
+                                           (0xE000, [("marker", 0)]), (0x6002, samples(1, 2))])
+def test_bits_14_and_13_are_ignored(value, frames):
+    bench = loaded_bench()
+    bench.send(length_write(value), beam.line_start(0, 0, 1))
+    for timing in TIMINGS:
+        assert outputs(bench, timing) == frames
+
+
+def test_empty_marked_line_leaves_its_table_set_free():
+    bench = loaded_bench()
+    bench.send(*channel_zero_tables(table_set=1))
+    bench.wait(2_000)
+    held_line(bench)
+
+    # The table write to set 1 while the empty line is pending is dropped
+    bench.send(length_write(MARKER), beam.line_start(1, 0, 2),
+               beam.table_write(1, 0, 0, beam.header_word(0, 0, 5)))
+    bench.sets_after_packets(3_000)
+    bench.sets([[64 * n] + [0] * 15 for n in range(8, 12)])
+
+    # The one after its marker is done, so weight 3 applies
+    bench.wait(5_000)
+    bench.send(beam.table_write(1, 0, 0, beam.header_word(0, 0, 3)), length_write(1),
+               beam.line_start(1, 0, 4))
+    for timing in TIMINGS:
+        assert outputs(bench, timing) == samples(1, 2) + [("marker", 0)] + samples(12)
+
+
+def test_reset_clears_the_marker_bit():
+    bench = loaded_bench()
+    bench.send(length_write(MARKER | 1), beam.line_start(0, 0, 1))
+
+    # Reset, then an empty line on the reset registers and a line of one depth
+    fall = CMD.slot_time(bench.cmd_edge) + 2_000_000
+    rise = fall + 200_000
+    bench.stimulus.resets.append(Reset(fall, rise))
+    bench.adc_cycle = ADC.first_slot_after(rise) + 4
+    bench.cmd_edge = CMD.first_slot_after(rise) + 5
+    bench.send(beam.register_write(beam.CHANNEL_MASK_ADDRESS, 1))
+    bench.sets([[64 * n] + [0] * 15 for n in range(4)])
+    bench.wait(2_000)
+    bench.send(beam.line_start(0, 0, 1))
+    bench.wait(2_000)
+    bench.send(length_write(1), beam.line_start(0, 0, 2))
+    for timing in TIMINGS:
+        chip = Chip(bench.stimulus, timing)
+        assert [(f.kind, f.y) for f in chip.run()] == samples(1, 2)
+        assert chip.lines[1].empty_marker == 0 and chip.lines[1].decision == "begun"
