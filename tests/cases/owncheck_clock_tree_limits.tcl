# limits far below the specification's, which any built tree misses
set insertion_limit 1.0
set skew_limit 0.05
