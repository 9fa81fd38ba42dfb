/^DIEAREA/ { $7 = $7 + 20000 }
{ print }
