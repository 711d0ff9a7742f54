# ============================================================================
# __init__.py : reference model of the Eskilstuna-DRP tile
# ============================================================================

from . import records
from .tile import Tile, Undefined
from .programs import Program, rewrite_program, stress_program

__all__ = ["records", "Tile", "Undefined", "Program", "rewrite_program",
           "stress_program"]
