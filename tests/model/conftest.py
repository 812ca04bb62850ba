import os
import sys
from pathlib import Path

# Keep OpenBLAS to one thread. The model does no linear algebra, and an idle pool spins.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
