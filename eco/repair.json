{
  "disconnect": [
    {"inst": "spare_g20_aoi21_0", "pin": "A1"},
    {"inst": "spare_g20_aoi21_0", "pin": "A2"},
    {"inst": "spare_g20_aoi21_0", "pin": "B"},
    {"inst": "spare_g20_aoi21_0", "pin": "Y"},
    {"inst": "spare_g38_aoi21_0", "pin": "A1"},
    {"inst": "spare_g38_aoi21_0", "pin": "A2"},
    {"inst": "spare_g38_aoi21_0", "pin": "B"}
  ],
  "connect": [
    {"inst": "spare_g20_aoi21_0", "pin": "A1", "net": "spare_g20_tie"},
    {"inst": "spare_g20_aoi21_0", "pin": "A2", "net": "spare_g20_tie"},
    {"inst": "spare_g20_aoi21_0", "pin": "B", "net": "spare_g20_tie"},
    {"inst": "spare_g38_aoi21_0", "pin": "A1", "net": "_020670_"},
    {"inst": "spare_g38_aoi21_0", "pin": "A2", "net": "net6560"},
    {"inst": "spare_g38_aoi21_0", "pin": "B", "net": "_058676_"},
    {"inst": "spare_g38_aoi21_0", "pin": "Y", "net": "eco_net0"}
  ],
  "new_nets": [],
  "spares_used": ["spare_g38_aoi21_0"]
}
