# ============================================================================
# eco/constraints.patch: constraint change of release 3.1
# ============================================================================
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -61,3 +61,93 @@
 set_max_delay 15.0 -to [get_ports {status[*]}]
 # Level-only status pins have no hold requirement at the board.
 set_false_path -hold -to [get_ports {status[*]}]
+
+# ----------------------------------------------------------------------------
+# Scan data across clock domains
+# ----------------------------------------------------------------------------
+
+# Where a scan chain passes from one clock domain to the next, the element
+# before a flop's scan-data pin (a lockup latch, a falling-edge flop or the
+# chain's scan-in pad) is clocked by another clock than the flop, and the
+# two clocks are asynchronous in this mode. With scan_en held at 0 no flop
+# selects its scan-data pin, so such a path never carries data here, and it
+# is not timed as if the clocks were related. Like every crossing it keeps a
+# bound on its data path alone and has no hold check. A pad counts by the
+# clock of the registers that capture it in functional use, and its bound
+# adds the 4.5 ns of its input delay. Shift and capture time these paths as
+# before.
+proc scan_data_driver {pin} {
+    while {1} {
+        set net [get_nets -quiet -of_objects $pin]
+        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
+        if {[llength $driver] == 0} {
+            set port [get_ports -quiet -of_objects $net]
+            return [list pad $port $port]
+        }
+        set cell [get_cells -of_objects $driver]
+        set master [get_property $cell ref_name]
+        if {[string match sg13g2_IOPad* $master]} {
+            set pad [get_pins -of_objects $cell -filter "lib_pin_name == pad"]
+            return [list pad $driver [get_ports -quiet -of_objects [get_nets -of_objects $pad]]]
+        }
+        if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]
+                && ![string match sg13g2_dlygate* $master]} {
+            return [list cell $cell $cell]
+        }
+        set pin [get_pins -of_objects $cell -filter "direction == input"]
+    }
+}
+
+proc register_clocks {cell} {
+    set clocks {}
+    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
+        if {[get_property $pin lib_pin_name] in {CLK GATE_N}} {
+            lappend clocks {*}[get_property $pin clocks]
+        }
+    }
+    return [lsort -unique $clocks]
+}
+
+# Clocks of the registers that a pad's core pin reaches at a data pin
+# through buffers and inverters
+proc port_clocks {port} {
+    set clocks {}
+    set queue [list $port]
+    while {[llength $queue]} {
+        set net [get_nets -quiet -of_objects [lindex $queue 0]]
+        set queue [lrange $queue 1 end]
+        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
+            set cell [get_cells -of_objects $load]
+            set master [get_property $cell ref_name]
+            if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]
+                    || [string match sg13g2_dlygate* $master]} {
+                lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
+            } elseif {[get_property $load lib_pin_name] eq "D"} {
+                lappend clocks {*}[register_clocks $cell]
+            }
+        }
+    }
+    return [lsort -unique $clocks]
+}
+
+foreach scan_data [get_pins -quiet -hierarchical */SCD] {
+    set flop_clocks [register_clocks [get_cells -of_objects $scan_data]]
+    lassign [scan_data_driver $scan_data] kind driver from
+    if {[llength $from] == 0} {
+        continue
+    }
+    if {$kind eq "pad"} {
+        set driver_clocks [port_clocks $driver]
+        set bound 12.0
+    } else {
+        set driver_clocks [register_clocks $driver]
+        set bound 7.5
+    }
+    if {[llength $driver_clocks] == 0 || $driver_clocks eq $flop_clocks} {
+        continue
+    }
+    # Scan data across domains: bound on the data path in this mode
+    set_max_delay $bound -ignore_clock_latency -from $from -to $scan_data
+    # Scan data across domains: no hold check in this mode
+    set_false_path -hold -from $from -to $scan_data
+}
