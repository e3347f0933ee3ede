#!/usr/bin/env python3
"""Stand-in simulator: prints the log named by FAKE_LOG and exits with FAKE_EXIT."""
import os
import sys
from pathlib import Path

print(Path(os.environ["FAKE_LOG"]).read_text(), end="")
sys.exit(int(os.environ.get("FAKE_EXIT", "1")))
