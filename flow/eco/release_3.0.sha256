7e70f6ad39b97307ebf818e5b02735300bd1ff96485c711433e8d6396d9f5a36  6_final.def
dda0b7ee229834bb273d9eec35cb2572efab9f3edb2f6fdf572d04957e7b19ec  6_final.gds
