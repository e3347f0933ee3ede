704577ba21a80c6afe8f33dc5812df2111845c19a4c81cc8037a151bf0fc5200  6_final.def
80a245f2c68b3aeeeed992f7cfad2e7c7b08aaa43d703a524cd56f64153e79c7  6_final.gds
