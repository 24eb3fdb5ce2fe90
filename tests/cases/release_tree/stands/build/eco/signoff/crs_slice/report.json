{
 "verdict": "PASS",
 "release": true,
 "checks": {
  "lock": {
   "status": "n/a"
  }
 }
}