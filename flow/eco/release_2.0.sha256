d009a144b4ae19c2c9e5225dbd09441d40a2f12ba85ea4508362799b34d2752b  6_final.def
905a10983a6b0e168dc8d903978576a10ef8c7b4008df682f6b10f4440afd96b  6_final.gds
