# sha256 of each grade's base DEF, as release 1.3 built it (run 13)
900 badff08fc1172de8ee357ae2d61a170d9e1f52bedfa8c9f13c98b9d77ae72e67
1000 e08bfc3a2fdd79d5f7ae46a2ef00a766f11fa338324e8013ce8535923aa473dd
