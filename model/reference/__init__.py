from .config import Register, Request, Response
from .crc import crc16
from .fields import Kind, Mode
from .headers import H0, H1
from .linkflit import (FLIT_BYTES, LINK_BYTES, PAYLOAD_BYTES, PAYLOAD_SIZE, LinkFlit, build,
                       build_link_flit, extract_payload, idle_flit, insert_payload, parse)
from .north import beat_bytes, beat_value, flit_class, from_beats, protocol_header, to_beats
from .payloads import InitInfo, ModeInfo, init_flit, mode_flit
from .stream import (BEAT_ENDS, BEAT_STARTS, FLIT_SIZE, PAD_MARKER, Packer, Unpacker, bytes_left,
                     pack, unpack)
from .resume import HALF_PAYLOAD, Receiver, go_back_n, read_half
