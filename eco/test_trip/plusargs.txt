+test=test_trip
+test=test_trip_rearm
+test=test_trip_disabled
+test=test_trip_reset
