{
  "top": "cfr_top",
  "files": ["cfr_top_unreset.sv"]
}
