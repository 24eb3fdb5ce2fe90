{
 "record": {},
 "figures": [
  [
   "crs_slice lock passed",
   "0.000",
   "at least 1",
   "MISSED",
   "signoff crs_slice"
  ],
  [
   "crs_top lock passed",
   "0.000",
   "at least 1",
   "MISSED",
   "signoff crs_top"
  ],
  [
   "crs_top setup_slack_ns",
   "-0.012",
   "at least 0",
   "MISSED",
   "signoff crs_top"
  ]
 ],
 "failures": [],
 "missing": []
}