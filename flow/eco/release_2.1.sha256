7dd86648c05664bf2dbecf1b430523e9946da08f17bc1c5f1f14c387a9515c94  6_final.def
51175d0cadd191f93c8a71939f8cf2e0080a72c093b37e8b4284847e368e75e5  6_final.gds
