# Model path for the self-tests

import os
import sys

# Append rather than insert, so that PYTHONPATH can point the tests at another copy of the model
sys.path.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
