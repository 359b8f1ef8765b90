#!/usr/bin/env python3
"""Writes a copy of a chain record with flops 10 and 11 of the third chain in each other's place."""
import json
import sys
from pathlib import Path

source, target = sys.argv[1:3]
record = json.loads(Path(source).read_text())
flops = record["chains"][2]["flops"]
flops[10], flops[11] = flops[11], flops[10]
Path(target).write_text(json.dumps(record, indent=1))
print(f"chain {record['chains'][2]['chain']}: {flops[11]} and {flops[10]} exchanged")
