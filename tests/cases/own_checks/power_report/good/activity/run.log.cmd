obj/bench +test=fill_start +period_ns=8.333
