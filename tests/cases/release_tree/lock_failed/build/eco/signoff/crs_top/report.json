{
 "verdict": "PASS",
 "release": true,
 "checks": {
  "lock": {
   "status": "fail"
  }
 }
}