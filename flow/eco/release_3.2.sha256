fdf70859506587a204dcc754c70a3ee9ca37e71e323f49ee15986411bc032eac  6_final.def
ce2355e99df385835e3c8519f8bdf8b2fe12c00f71492fb7677f4102dfea0eaa  6_final.gds
