from dataclasses import dataclass, field

# gf(16), x^4 + x + 1, alpha = 2
FIELD_POLY = 0x13
ALPHA = 2

EXP = [0] * 30
LOG = [None] * 16
_value = 1
for _power in range(15):
    EXP[_power] = _value
    EXP[_power + 15] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x10:
        _value ^= FIELD_POLY


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("gf(16) division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 15]


# rs(10,8) beat layout
SYMBOLS = 10
DATA_SYMBOLS = 8
BEATS = 16
BEAT_BITS = 40

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


def beat_to_codeword(beat):
    data = [(beat >> (4 * k)) & 0xF for k in range(DATA_SYMBOLS)]
    return [(beat >> 32) & 0xF, (beat >> 36) & 0xF] + data


def codeword_to_beat(codeword):
    beat = codeword[0] << 32 | codeword[1] << 36
    for k in range(DATA_SYMBOLS):
        beat |= codeword[k + 2] << (4 * k)
    return beat


def syndromes(codeword):
    s0 = 0
    s1 = 0
    for position, symbol in enumerate(codeword):
        s0 ^= symbol
        s1 ^= gf_mul(symbol, EXP[position])
    return s0, s1


def encode(data):
    # check symbols make c(1) = c(alpha) = 0
    codeword = [0, 0] + [(data >> (4 * k)) & 0xF for k in range(DATA_SYMBOLS)]
    d0, d1 = syndromes(codeword)
    check1 = gf_div(d0 ^ d1, 1 ^ ALPHA)
    check0 = d0 ^ check1
    codeword[0] = check0
    codeword[1] = check1
    return codeword_to_beat(codeword)


@dataclass
class BeatResult:
    beat: int
    outcome: str
    position: int = None

    @property
    def data(self):
        return self.beat & 0xFFFFFFFF


def decode(beat):
    codeword = beat_to_codeword(beat)
    s0, s1 = syndromes(codeword)
    if s0 == 0 and s1 == 0:
        return BeatResult(beat, CLEAN)
    if s0 == 0 or s1 == 0:
        return BeatResult(beat, UNCORRECTABLE)
    position = LOG[gf_div(s1, s0)]
    if position >= SYMBOLS:
        return BeatResult(beat, UNCORRECTABLE)
    codeword[position] ^= s0
    return BeatResult(codeword_to_beat(codeword), CORRECTED, position)


def inject(beat, errors):
    codeword = beat_to_codeword(beat)
    for position, value in errors:
        codeword[position] ^= value
    return codeword_to_beat(codeword)


# interleave
INTERLEAVE_DEFAULT = 0x02


def subchannel(line_address, interleave=INTERLEAVE_DEFAULT):
    ways = interleave & 0x3
    granularity = (interleave >> 2) & 0x7
    base = (interleave >> 5) & 0x3

    # byte address bit 6 + g is line address bit g
    low = (line_address >> granularity) & 1
    high = (line_address >> (granularity + 1)) & 1
    if ways == 0:
        return base
    if ways == 1:
        return (base & 0x2) | low
    return high << 1 | low


# memrd header
@dataclass
class Request:
    tag: int
    ld_id: int
    address: int
    reserved: int = 0


def request_header(request):
    return (request.tag & 0xFFFF
            | (request.ld_id & 0xF) << 16
            | (request.address & (1 << 46) - 1) << 20
            | (request.reserved & (1 << 30) - 1) << 66)


def parse_header(header):
    return Request(tag=header & 0xFFFF,
                   ld_id=(header >> 16) & 0xF,
                   address=(header >> 20) & ((1 << 46) - 1),
                   reserved=header >> 66)


# lines and responses
@dataclass
class Response:
    tag: int
    ld_id: int
    poison: int
    data: int
    corrected_beats: int = 0


def line_data(beats):
    data = 0
    for index, beat in enumerate(beats):
        data |= (beat & 0xFFFFFFFF) << (32 * index)
    return data


def decode_line(request, beats):
    if len(beats) != BEATS:
        raise ValueError(f"a line has {BEATS} beats, got {len(beats)}")
    results = [decode(beat) for beat in beats]
    poison = int(any(result.outcome == UNCORRECTABLE for result in results))
    corrected = sum(result.outcome == CORRECTED for result in results)
    data = line_data([result.beat for result in results])
    return Response(request.tag, request.ld_id, poison, data, corrected), results


def reset_poisoned_response(request):
    # a line completed by a memory reset carries zero data
    return Response(request.tag, request.ld_id, 1, 0)


# flits
FLIT_BITS = 544
CRC_POLY = 0x1F053
CRC_INIT = 0xFFFF
HEADER_FLIT = 1
DATA_FLIT = 2

_CRC_TABLE = []
for _byte in range(256):
    _crc = _byte << 8
    for _ in range(8):
        _crc = (_crc << 1) ^ CRC_POLY if _crc & 0x8000 else _crc << 1
    _CRC_TABLE.append(_crc & 0xFFFF)


def crc16(bits528):
    # 528 bits are 66 whole bytes, most significant byte first
    crc = CRC_INIT
    for byte in (bits528 & ((1 << 528) - 1)).to_bytes(66, "big"):
        crc = ((crc << 8) & 0xFFFF) ^ _CRC_TABLE[(crc >> 8) ^ byte]
    return crc


def seal(body):
    return crc16(body) << 528 | body


def response_header(response):
    return (1
            | response.poison << 4
            | (response.ld_id & 0xF) << 5
            | (response.tag & 0xFFFF) << 9)


def header_flit(responses):
    if not 1 <= len(responses) <= 4:
        raise ValueError("a header flit announces one to four lines")
    body = HEADER_FLIT | (len(responses) - 1) << 4
    for index, response in enumerate(responses):
        body |= response_header(response) << (16 + 128 * index)
    return seal(body)


def data_flit(response):
    return seal(DATA_FLIT | response.data << 16)


def flit_crc_ok(flit):
    return flit >> 528 == crc16(flit)


# register ring
RING_NODE = 5
KIND_NONE = 0
KIND_READ = 1
KIND_WRITE = 2
KIND_RESPONSE = 3

REG_ID = 0x00
REG_RATE = 0x01
REG_INTERLEAVE = 0x02
REG_STATUS = 0x03
REG_CORRECTED = 0x04
REG_POISONED = 0x05
REG_RESET_POISONED = 0x06

ID_VALUE = 0x52524101
COUNTER_MAX = 0xFFFFFFFF


def ring_packet(kind, node, register, data=0):
    return (kind & 0x3) << 46 | (node & 0x3F) << 40 | (register & 0xFF) << 32 | data & 0xFFFFFFFF


def ring_fields(packet):
    return (packet >> 46) & 0x3, (packet >> 40) & 0x3F, (packet >> 32) & 0xFF, packet & 0xFFFFFFFF


@dataclass
class RegisterNode:
    rate_written: int = 0
    rate: int = 0
    interleave: int = INTERLEAVE_DEFAULT
    interleave_pending: int = None
    corrected: int = 0
    poisoned: int = 0
    reset_poisoned: int = 0

    def count(self, corrected=0, poisoned=0, reset_poisoned=0):
        self.corrected = min(self.corrected + corrected, COUNTER_MAX)
        self.poisoned = min(self.poisoned + poisoned, COUNTER_MAX)
        self.reset_poisoned = min(self.reset_poisoned + reset_poisoned, COUNTER_MAX)

    def settle(self):
        # a quiet block finishes its rate switch or configuration change
        self.rate = self.rate_written
        if self.interleave_pending is not None:
            self.interleave = self.interleave_pending
            self.interleave_pending = None

    def status(self):
        running = int(self.rate != self.rate_written or self.interleave_pending is not None)
        return self.rate | self.rate << 1 | self.rate << 2 | running << 3

    def read(self, register):
        values = {
            REG_ID: ID_VALUE,
            REG_RATE: self.rate_written,
            REG_INTERLEAVE: self.interleave,
            REG_STATUS: self.status(),
            REG_CORRECTED: self.corrected,
            REG_POISONED: self.poisoned,
            REG_RESET_POISONED: self.reset_poisoned,
        }
        return values.get(register, 0)

    def write(self, register, value):
        if register == REG_RATE:
            self.rate_written = value & 0x1
        elif register == REG_INTERLEAVE:
            self.interleave_pending = value & 0x7F

    def serve(self, packet):
        kind, node, register, data = ring_fields(packet)
        if node != RING_NODE or kind not in (KIND_READ, KIND_WRITE):
            return packet
        if kind == KIND_WRITE:
            self.write(register, data)
        return ring_packet(KIND_RESPONSE, node, register, self.read(register))


# whole stimulus
@dataclass
class Outcome:
    responses: list
    data_flits: list
    subchannels: list
    beat_results: list
    node: RegisterNode = field(default_factory=RegisterNode)

    @property
    def corrected(self):
        return self.node.corrected

    @property
    def poisoned(self):
        return self.node.poisoned


def run(requests, bursts, node=None, changes=None):
    # changes maps a request's index to an INTERLEAVE value that comes into force before that request's slot is
    # allocated. A header has no subchannel until then, so one taken before the write is decoded under the new value.
    node = node or RegisterNode()
    changes = changes or {}
    responses = []
    flits = []
    subchannels = []
    beat_results = []
    for index, (request, beats) in enumerate(zip(requests, bursts, strict=True)):
        if index in changes:
            node.write(REG_INTERLEAVE, changes[index])
            node.settle()
        response, results = decode_line(request, beats)
        node.count(corrected=response.corrected_beats, poisoned=response.poison)
        responses.append(response)
        flits.append(data_flit(response))
        subchannels.append(subchannel(request.address, node.interleave))
        beat_results.append(results)
    return Outcome(responses, flits, subchannels, beat_results, node)
