from model.crc32c import crc32c, crc32c_bytes, crc32c_bitwise
from model.ddm_model import DdmModel, DdmResult, Record, decode_steering, encode_steering
