# bench cases of the two's complement variant, one plusarg line each
# the release's cases, with the samples sent in the two's complement code
+test=workload +sample_code=twos
+test=traffic +sample_code=twos
+test=reset_sweep +sample_code=twos
