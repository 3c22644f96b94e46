s/^stage sample_delay delay$/stage sample_delay stage/
